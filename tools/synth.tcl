# Synthesis of anhinga_sdi for placement with scan swap, run by tools/tools.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count 8

# Libraries: slow corner cells, then the SRAM's run-time view, which must come last
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Flops are kept to those with a scan twin (dfxtp, dfrtp, dfstp, dfrtn), so the floorplan's swap
# is one for one; scan flops, enable flops and latches are left to that swap and the RTL.
set_dont_use {
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*
}

# Design
read_rtl -top $top {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The RTL's clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# A target period tighter than the clock, where the build gives one, is one period for every clock.
set target {}
if {$::env(SYNTH_PERIOD) ne ""} {
    set target [list -period $::env(SYNTH_PERIOD)]
}
synthesize {*}$target -stages $out/stages
report_results
report_results > $out/results.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v

# Cell count, and the count without buffers and ties that sizes MARKER_TAPS
set total 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master]} { incr buffers }
    if {[regexp {__conb_[0-9]+$} $master]} { incr ties }
}
set report [open $out/cell_count.txt w]
puts $report "cells_total $total"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]"
close $report
