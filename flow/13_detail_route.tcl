source flow/common.tcl
read_stage 12_global_route both

set reports $flow_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas_detailed.txt

write_stage 13_detail_route
