# Rev B of the 100 MHz grade, stage 3: timing and slew on the extracted routes of the cut, and an ECO
# of sizing, buffers and hold cells on the routed database for whatever misses
source flow/common.tcl
source eco/parasitics.tcl
source eco/routed_eco.tcl

set revb_dir $::env(GRADE_REVB_DIR)
set reports $revb_dir/reports
file mkdir $reports

read_corner_libraries
read_db $revb_dir/2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

routed_eco
write_db $revb_dir/3_eco.odb
