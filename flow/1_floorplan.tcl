source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# L-shaped die, the notch at the northeast for the ranging unit
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set right [expr {$die_width - $margin_x}]
set top_edge [expr {$die_height - $margin_y}]
set notch_left [expr {$notch_x - $margin_x}]
set notch_bottom [expr {$notch_y - $margin_y}]
set core [list $margin_x $margin_y $right $margin_y $right $notch_bottom $notch_left $notch_bottom \
              $notch_left $top_edge $margin_x $top_edge]
initialize_floorplan -site unithd -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/make_tracks.tcl

# The placer spreads cells over the core's bounding box, and global routing routes over it, so the
# notch is blocked outright for both.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set notch [list [expr {round($notch_x * $micron)}] [expr {round($notch_y * $micron)}] \
    [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {li1 met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

write_stage 1_floorplan
