source flow/common.tcl
read_stage 8_scan_stitch

# The regions have placed their members. They go now, because the legalizer keeps every other cell
# out of a region, and repair buffers for the SRAM pins belong in the strips.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Spare clusters, where the build asks for them
if {$::env(SPARE_CLUSTERS)} {
    source flow/spares.tcl
}

# Every port that switches gets a buffer of its own.
buffer_ports

# Slew, load and fanout first, then setup at the slow corner, the only one loaded
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

write_stage 9_repair
