source flow/common.tcl
read_stage 10_detail_place

# Capacity held back for detailed routing, and the pin access of the cells on met1 and met2
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

set reports $flow_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Timing on the global routes, func at the slow corner with ideal clocks
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_wns.txt
report_tns > $reports/global_route_tns.txt
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew} > $reports/global_route_paths.txt
