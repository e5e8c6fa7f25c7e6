# Rev B of the 100 MHz grade, stage 4: fill and the views that sign-off reads
source flow/common.tcl

set revb_dir $::env(GRADE_REVB_DIR)
set reports $revb_dir/reports
file mkdir $reports

read_corner_libraries
read_db $revb_dir/3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill without decap, which after routing can break spacing to the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
foreach net_name {vccd1 vssd1} {
    check_power_grid -net $net_name
}

write_def $revb_dir/$top.routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $revb_dir/$top.routed.v
report_design_area > $reports/final_area.txt

write_db $revb_dir/4_finish.odb
