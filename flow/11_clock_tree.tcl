source flow/common.tcl
read_stage 10_detail_place both

# conb_1 beside some cells breaks npc.2 of the kit's DRC.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Trees for core_clk and axi_clk. The SRAM clock pins hang behind the bank clock gates, which the
# tree treats as sinks of its own, so their latency is checked against the flops below.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.25 -max_sink_slew 0.2

# The port budgets follow the built tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Paths between the clocks are timed, so axi_clk's small tree is delayed at its root until its mean
# latency at the slow corner meets core_clk's, one delay buffer at a time.
set block [ord::get_db_block]
set axi_root [[$block findBTerm axi_clk] getNet]
set added 0
while {[mean_clock_arrival axi_clk slow] < [mean_clock_arrival core_clk slow] - 0.2 && $added < 16} {
    insert_buffer -net [$axi_root getName] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 \
        -buffer_name axi_clk_delay -net_name axi_clk_delayed
    estimate_parasitics -placement
    incr added
}
puts [format "axi_clk delayed by %d buffers: mean latency %.3f ns against core_clk's %.3f ns" $added \
    [mean_clock_arrival axi_clk slow] [mean_clock_arrival core_clk slow]]
read_constraints
set_propagated_clock [all_clocks]

# Slew and load, then setup at the slow corner and hold at both
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing after the tree, and the arrival of the clock at the SRAM pins against the flops
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_latency > $reports/tree_latency.txt
report_clock_skew > $reports/tree_skew.txt
report_clock_skew -hold >> $reports/tree_skew.txt
report_worst_slack -max > $reports/tree_wns.txt
report_worst_slack -min > $reports/tree_hold.txt
report_tns -max > $reports/tree_tns.txt
report_tns -min >> $reports/tree_tns.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 > $reports/tree_ends_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew} > $reports/tree_paths.txt
report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew} > $reports/tree_hold_paths.txt
report_design_area > $reports/tree_area.txt

write_stage 11_clock_tree

# Clock arrival at the SRAM pins, to compare with the flops that launch their addresses and
# capture their data
set out [open $reports/tree_sram_arrival.txt w]
foreach pin [get_pins -hierarchical *u_macro/clk*] {
    with_output_to_variable arrival { report_arrival -scene slow -digits 3 $pin }
    puts $out "[get_full_name $pin]\n$arrival"
}
close $out
