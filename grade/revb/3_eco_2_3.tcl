# Rev B of release 2.3, stage 3: timing and slew on the routed cut as sign-off extracts it, and an ECO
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

# OpenROAD's extraction of the routed cut, with the constraints read again after it, as in rev A's
# ECO (flow/13_eco_2_3.tcl)
rename read_parasitics read_router_parasitics
proc read_parasitics {label} {
    if {$label ne "before"} {
        puts "ECO $label: the router's extraction of the ECO's wires"
        read_router_parasitics $label
        return
    }
    estimate_parasitics -placement
    read_spef -corner slow $::revb_dir/eco_extraction/route_ss_100C_1v60.spef
    read_spef -corner fast $::revb_dir/eco_extraction/route_ff_n40C_1v95.spef
    read_constraints
    set_propagated_clock [all_clocks]
}

routed_eco
write_db $revb_dir/3_eco.odb
