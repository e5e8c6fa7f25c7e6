# Rev B: rev A's routed layout with the decoder's strip cut off the south edge
source flow/common.tcl

set revb_dir $::env(REVB_DIR)
set reports $revb_dir/reports
file mkdir $reports

# Outline cut
# The die is an L, which the database takes only as a polygon and Tcl cannot build one, so the
# cut is made on rev A's routed DEF before it is read: every corner of the south edge moves north.
set source_def [open $flow_dir/$top.routed.def]
set text [read $source_def]
close $source_def
regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> micron
regexp -line {^DIEAREA.*$} $text die_line
set corners [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $die_line]
set south [tcl::mathfunc::min {*}[lmap corner $corners { lindex $corner 2 }]]
set strip [expr {round($revb_strip * $micron)}]
set new_line DIEAREA
foreach corner $corners {
    lassign [string trim $corner "() "] x y
    if {$y == $south} {
        set y [expr {$y + $strip}]
    }
    append new_line " ( $x $y )"
}
append new_line " ;"
set text [string map [list $die_line $new_line] $text]
set cut_def [open $revb_dir/outline_cut.def w]
puts -nonewline $cut_def $text
close $cut_def
unset text
puts "die: $die_line -> $new_line"

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_corner_libraries
read_def $revb_dir/outline_cut.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Supply connection rules are kept in the database but not in the DEF, so they are set again.
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground

set block [ord::get_db_block]
set core_bottom [expr {$south + $strip + round($margin_y * $micron)}]
remove_fillers

# Rows and taps in the strip
set rows_removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < $core_bottom} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}
set taps_removed 0
set strip_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMin] >= $core_bottom} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        odb::dbInst_destroy $inst
        incr taps_removed
    } else {
        lappend strip_cells $inst
    }
}
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] <= $core_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}
puts "rows removed: $rows_removed, taps removed: $taps_removed, cells to move: [llength $strip_cells]"

# Power grid in the strip
# Rails, vias and patches below the new core edge go. The straps started at the lower edge of
# the first rail, so their foot moves north by the strip and lands on the new first rail again.
set met4 [[ord::get_db_tech] findLayer met4]
set grid_removed 0
set straps_cut 0
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getDY] < [$box getDX]} {
                if {$middle < $core_bottom} {
                    odb::dbSBox_destroy $box
                    incr grid_removed
                }
                continue
            }
            if {[$box yMin] >= $core_bottom} continue
            set shape [list [$box xMin] [expr {[$box yMin] + $strip}] [$box xMax] [$box yMax]]
            set wire_type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $met4 {*}$shape $wire_type
            incr straps_cut
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box yMin] < $core_bottom} {
                    lset shape 2 [expr {[$box yMin] + $strip}]
                    set changed 1
                }
                lappend shapes $shape
            }
            if {!$changed} continue
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus FIRM
        }
    }
}
puts "grid shapes removed: $grid_removed, straps shortened: $straps_cut"

global_route -start_incremental

# South pins
# Each south pin keeps its x and layer and moves north by the strip.
set moved_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]] != $south} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            odb::dbBox_create $pin $layer $x0 [expr {$y0 + $strip}] $x1 [expr {$y1 + $strip}]
        }
        $pin setPlacementStatus $status
        lappend moved_pins $bterm
    }
}
puts "south pins moved: [llength $moved_pins]"

# Cells in the strip
# The strip's cells are dropped on the first row above it at their own x, and every other cell is
# locked while the placer legalizes them, so that only they move.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {$inst in $strip_cells} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
foreach inst $strip_cells {
    $inst setLocation [[$inst getBBox] xMin] $core_bottom
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_file [open $reports/moved_cells.txt w]
foreach inst $strip_cells {
    puts $moved_file "[$inst getName] [[$inst getMaster] getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
}
close $moved_file

# Nets to route again
# Every net of a moved cell or pin, and every net with a wire below the new core edge
set touched [dict create]
foreach inst $strip_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach bterm $moved_pins {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
}
set decoder [odb::dbWireDecoder]
set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in $points && [lindex [$decoder getPoint] 1] < $core_bottom} {
            dict set touched [$net getName] $net
            break
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set touched_file [open $reports/rerouted_nets.txt w]
puts $touched_file [join [lsort -dictionary [dict keys $touched]] \n]
close $touched_file
puts "nets to route again: [dict size $touched]"

global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.txt

# Timing on the moved wires, both corners
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_worst_slack -min > $reports/hold.txt
report_tns -max > $reports/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Fill and outputs
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_def $revb_dir/$top.routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $revb_dir/$top.routed.v
write_db $revb_dir/revb.odb
