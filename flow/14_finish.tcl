source flow/common.tcl
read_stage $::env(FINISH_FROM) both built

# Fill without decap, which after routing can break spacing to the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Sign-off reads the DEF, written before any extraction drops the router's patches.
write_def $flow_dir/$top.routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $flow_dir/$top.routed.v

# Timing on the routed wires, both corners
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area > $reports/final_area.txt

write_stage 14_finish
