source flow/common.tcl
read_stage 12_global_route both built

set reports $flow_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The router cures antennas only on a route that closes, so what is left is repaired here on the
# detailed wires, and the touched nets are routed again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas_detailed.txt

write_stage 13_detail_route
