source flow/common.tcl
read_stage 11_clock_tree both built

# Capacity held back for detailed routing, and the pin access of the cells on met1 and met2
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

set reports $flow_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion

# Repairs on the global routes' parasitics, which are longer than placement foretold, and the
# routes of what they change
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
global_route -start_incremental
# Detailed routes come out longer still, so slew and load keep a margin.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# The incremental routes keep most of the overflow that the tree and the repairs brought, so every net
# is routed again from scratch, and what the new routes lengthen is repaired once more.
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# A last full route, with more rounds than the default 50 for the few gcells still over, and the slews
# that its longer detours bring repaired with a wider margin
global_route -congestion_iterations 200 -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# A layout can route every net once more after the last repairs, because their incremental routes
# keep the overflow around the buffers that they add.
if {$::env(ROUTE_FINAL_FULL)} {
    global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
}

# Antennas on the final routes, with a margin because the SRAM inputs' gate area is an estimate of the
# run-time view
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $reports/route_antennas.txt

# Timing on the global routes, both corners
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_wns.txt
report_worst_slack -min > $reports/route_hold.txt
report_tns -max > $reports/route_tns.txt
report_tns -min >> $reports/route_tns.txt
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew} > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew} > $reports/route_hold_paths.txt

write_stage 12_global_route
