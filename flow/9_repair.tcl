source flow/common.tcl
read_stage 8_scan_stitch

# Slew, load and fanout first, then setup at the slow corner, the only one loaded
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

write_stage 9_repair
