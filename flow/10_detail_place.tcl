source flow/common.tcl
read_stage 9_repair

# conb_1 beside some cells breaks npc.2 of the kit's DRC.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalization moves repair buffers out of the crowded channels, some of them far; a second
# setup repair on legal places wins back what that cost, and is legalized in turn.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing, func at the slow corner with ideal clocks
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/placed_wns.txt
report_tns > $reports/placed_tns.txt
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout cap slew} > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.txt
report_design_area > $reports/placed_area.txt

write_stage 10_detail_place
write_def $flow_dir/$top.placed.def
