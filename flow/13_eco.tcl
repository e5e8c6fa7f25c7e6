# Timing and slew on the extracted routes, and an ECO of sizing, buffers and hold cells for whatever
# misses
source flow/common.tcl
source eco/parasitics.tcl
source eco/routed_eco.tcl
read_stage 13_detail_route both built

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

set reports $flow_dir/reports/eco
file mkdir $reports
routed_eco

write_stage 13_eco
