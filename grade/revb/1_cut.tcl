# Rev B of the 100 MHz grade, stage 1: the decoder's strip cut off 2.0's routed layout, the lower SRAM
# row raised out of it, and the rows, taps, grid, ties and displaced cells made good around it
source flow/common.tcl
source flow/sram_stubs.tcl
source grade/revb/wires.tcl

set revb_dir $::env(GRADE_REVB_DIR)
set reports $revb_dir/reports
file mkdir $reports

# Outline cut
# The die is an L, which the database takes only as a polygon, so the cut is made on the routed DEF
# before it is read: every corner of the south edge moves north.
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
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met1 [$tech findLayer met1]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set site_width 460
set row_height 2720
set halo [expr {round(2.0 * $micron)}]
set row_min_width [expr {round(50.0 * $micron)}]
set core_left [expr {round($margin_x * $micron)}]
set core_right [expr {round(($die_width - $margin_x) * $micron)}]
set core_bottom [expr {$south + $strip + round($margin_y * $micron)}]
set core_top [expr {round(($die_height - $margin_y) * $micron)}]
set notch_bottom [expr {round(($notch_y - $margin_y) * $micron)}]
set notch_left [expr {round(($notch_x - $margin_x) * $micron)}]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
remove_fillers

proc is_tap {inst} {
    expr {[$inst getMaster] eq $::tap_master}
}

# Rows and taps by the floorplan's rule
# Rows cover the core and are cut 2 um around each macro, and a piece under 50 um is dropped. A row
# whose neighbours above and below do not cover it is a boundary row with a tap every 13.8 um; the
# others alternate between two offsets at 27.6 um. The rule is first held against 2.0's own rows and
# taps, so that what it builds after the move is what the floorplan would have built.
proc macro_halos {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
            [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
    }
    return $boxes
}

proc planned_rows {} {
    set rows [dict create]
    set halos [macro_halos]
    for {set y $::core_bottom} {$y + $::row_height <= $::core_top} {incr y $::row_height} {
        set right [expr {$y >= $::notch_bottom ? $::notch_left : $::core_right}]
        set pieces [list [list $::core_left $right]]
        foreach box $halos {
            lassign $box x0 y0 x1 y1
            if {$y >= $y1 || $y + $::row_height <= $y0} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece left right
                set left_end [expr {$::core_left + (($x0 - $::core_left) / $::site_width) * $::site_width}]
                set right_start [expr {$::core_left + (($x1 - $::core_left + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x1 <= $left || $x0 >= $right} {
                    lappend cut $piece
                    continue
                }
                if {$left_end > $left} { lappend cut [list $left $left_end] }
                if {$right_start < $right} { lappend cut [list $right_start $right] }
            }
            set pieces $cut
        }
        set kept [lmap piece $pieces {
            if {[lindex $piece 1] - [lindex $piece 0] < $::row_min_width} continue
            set piece
        }]
        if {[llength $kept]} { dict set rows $y [lsort -integer -index 0 $kept] }
    }
    return $rows
}

proc existing_rows {} {
    set rows [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y pieces} $rows {
        dict set rows $y [lsort -integer -index 0 $pieces]
    }
    return $rows
}

proc covered {rows y left right} {
    if {![dict exists $rows $y]} { return 0 }
    foreach piece [dict get $rows $y] {
        if {[lindex $piece 0] <= $left && [lindex $piece 1] >= $right} { return 1 }
    }
    return 0
}

# Tap places of one row piece
proc planned_taps {rows y left right} {
    set boundary [expr {![covered $rows [expr {$y - $::row_height}] $left $right] \
        || ![covered $rows [expr {$y + $::row_height}] $left $right]}]
    set index [expr {($y - $::row_height) / $::row_height}]
    if {$boundary} {
        set first [expr {$left + 13800}]
        set pitch 13800
    } else {
        set first [expr {$left + ($index % 2 ? 27600 : 13800)}]
        set pitch 27600
    }
    set places {}
    for {set x $first} {$x + 460 <= $right} {incr x $pitch} {
        lappend places $x
    }
    return $places
}

proc existing_taps {} {
    set taps [dict create]
    foreach inst [$::block getInsts] {
        if {![is_tap $inst]} continue
        lassign [$inst getLocation] x y
        dict set taps "$x $y" $inst
    }
    return $taps
}

proc rule_differences {} {
    set rows [existing_rows]
    set planned [planned_rows]
    set differences 0
    foreach y [lsort -unique -integer [concat [dict keys $rows] [dict keys $planned]]] {
        set have [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
        set want [expr {[dict exists $planned $y] ? [dict get $planned $y] : {}}]
        if {$have ne $want} {
            puts "row rule: y $y has $have, the rule gives $want"
            incr differences
        }
    }
    set taps [existing_taps]
    set wanted 0
    dict for {y pieces} $rows {
        foreach piece $pieces {
            foreach x [planned_taps $rows $y {*}$piece] {
                incr wanted
                if {![dict exists $taps "$x $y"]} {
                    if {$differences < 20} { puts "tap rule: no tap at $x $y" }
                    incr differences
                }
            }
        }
    }
    if {$wanted != [dict size $taps]} {
        puts "tap rule: [dict size $taps] taps, the rule gives $wanted"
        incr differences
    }
    return $differences
}

# The rule on 2.0's floorplan, before any change
set saved_bottom $core_bottom
set core_bottom [expr {round($margin_y * $micron)}]
set rule_check [rule_differences]
set core_bottom $saved_bottom
if {$rule_check} {
    error "the row and tap rule differs from 2.0's floorplan in $rule_check places"
}
puts "row and tap rule: equal to 2.0's rows and taps"

# SRAM rows
# Each row of macros rises by whole steps of the macros' 6.9 um face grid.
set face_grid 6.9
set rises [dict create \
    [expr {round($lower_row_y * $micron)}] [expr {round($::env(REVB_LOWER_ROW_RISE) * $face_grid * $micron)}] \
    [expr {round($upper_row_y * $micron)}] [expr {round($::env(REVB_UPPER_ROW_RISE) * $face_grid * $micron)}]]
set moved_macros {}
set old_boxes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set rise [dict get $rises [$box yMin]]
    if {!$rise} continue
    dict set old_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set old_y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {$old_y + $rise}]
    $inst setPlacementStatus FIRM
    lappend moved_macros $inst
    puts "macro [$inst getName]: y $old_y -> [[$inst getBBox] yMin]"
}
set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
}]]
if {$lowest < $core_bottom + round(7.44 * $micron)} {
    error "the lower row stands [expr {($core_bottom + round(7.44 * $micron) - $lowest) / double($micron)}] um into its tie margin"
}

# Tie gap obstructions and soft blockages move with their row; those below the cut go.
set shifted 0
set moved_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    dict for {name old} $old_boxes {
        lassign $old x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && ([$box xMin] == $x1 || [$box xMax] == $x0)} {
            set rise [dict get $rises $y0]
            set shape [list [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}]]
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $layer {*}$shape
            lappend moved_obstructions $shape
            incr shifted
            break
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $core_bottom} {
        odb::dbBlockage_destroy $blockage
        continue
    }
    if {![$blockage isSoft] || ![dict exists $rises [$box yMin]]} continue
    set rise [dict get $rises [$box yMin]]
    if {!$rise} continue
    set shape [list [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}]]
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block {*}$shape] setSoft
    incr shifted
}
puts "tie gap obstructions and soft blockages moved with their row: $shifted"

# Rows
set planned [planned_rows]
set rows [existing_rows]
set rows_removed 0
set rows_added 0
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[dict exists $planned $y] && [dict get $planned $y] eq [dict get $rows $y]} continue
    odb::dbRow_destroy $row
    incr rows_removed
}
dict for {y pieces} $planned {
    if {[dict exists $rows $y] && [dict get $rows $y] eq $pieces} continue
    set index [expr {($y - $row_height) / $row_height}]
    set number 0
    foreach piece $pieces {
        lassign $piece left right
        odb::dbRow_create $block "ROW_REVB_${index}_$number" $site $left $y [expr {$index % 2 ? "MX" : "R0"}] \
            HORIZONTAL [expr {($right - $left) / $site_width}] $site_width
        incr number
        incr rows_added
    }
}
puts "rows removed: $rows_removed, rows added: $rows_added"

# Taps: those off the rows go, and every planned place gets one.
set rows [existing_rows]
set taps_removed 0
foreach inst [$block getInsts] {
    if {![is_tap $inst]} continue
    set box [$inst getBBox]
    if {![covered $rows [$box yMin] [$box xMin] [$box xMax]]} {
        odb::dbInst_destroy $inst
        incr taps_removed
    }
}
set taps [existing_taps]
set new_taps {}
dict for {y pieces} $rows {
    foreach piece $pieces {
        foreach x [planned_taps $rows $y {*}$piece] {
            if {[dict exists $taps "$x $y"]} continue
            set tap [odb::dbInst_create $block $tap_master "TAP_REVB_[llength $new_taps]"]
            $tap setOrient [expr {(($y - $row_height) / $row_height) % 2 ? "MX" : "R0"}]
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
            lappend new_taps $tap
        }
    }
}
puts "taps removed: $taps_removed, taps added: [llength $new_taps]"
set rule_check [rule_differences]
if {$rule_check} {
    error "rev B's rows and taps differ from the rule in $rule_check places"
}

# SRAM supply stubs
# The moved macros' stubs are removed whole (each macro's stubs of one supply are a wire of their own,
# met3 and its vias to the strap) and drawn again by the grid stage's rule once the grid is cut.
set stub_via [$tech findVia M3M4_PR]
set stubs_removed 0
set stub_boxes {}
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stub 1
        set bar ""
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne $stub_via} { set stub 0 }
            } elseif {[$box getTechLayer] ne $met3} {
                set stub 0
            } else {
                set bar $box
            }
        }
        if {!$stub || $bar eq ""} continue
        set middle [expr {([$bar yMin] + [$bar yMax]) / 2}]
        dict for {name old} $old_boxes {
            lassign $old x0 y0 x1 y1
            if {$middle > $y0 && $middle < $y1 && [$bar xMax] >= $x0 && [$bar xMin] <= $x1} {
                odb::dbSWire_destroy $swire
                incr stubs_removed
                break
            }
        }
    }
}
# Supply rails follow the rows
# A rail runs along every row edge over the rows that share it. Rails that lost their rows go with
# their via stacks. A rail that a new row needs is drawn as the rail the same number of rows above
# 2.0's first row, 27.2 um lower, with the via stacks to the straps that it crosses.
proc rail_spans {rows} {
    set spans [dict create]
    dict for {y pieces} $rows {
        foreach edge [list $y [expr {$y + $::row_height}]] {
            foreach piece $pieces { dict lappend spans $edge $piece }
        }
    }
    return $spans
}
set rail_shapes [dict create]
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met1 || [$box getWireShapeType] ne "FOLLOWPIN"} continue
            dict lappend rail_shapes [expr {([$box yMin] + [$box yMax]) / 2}] [list $swire $box]
        }
    }
}
set wanted_rails [rail_spans $rows]
set stack_half [expr {round(0.6 * $micron)}]

# Via stack and patch shapes of one rail, over the given x range
proc rail_stack {y left right} {
    set shapes {}
    foreach net_name {vccd1 vssd1} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {!([$box isVia] || [$box getTechLayer] ne $::met1 && [$box getTechLayer] ne $::met4)} continue
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {abs($middle - $y) > $::stack_half || [$box xMax] < $left || [$box xMin] > $right} continue
                lappend shapes [list $swire $box]
            }
        }
    }
    return $shapes
}

set rails_removed 0
set rails_added 0
dict for {y shapes} $rail_shapes {
    if {$y < $core_bottom || [dict exists $wanted_rails $y]} continue
    foreach item [rail_stack $y $core_left $core_right] {
        odb::dbSBox_destroy [lindex $item 1]
    }
    foreach item $shapes {
        odb::dbSBox_destroy [lindex $item 1]
    }
    incr rails_removed
}
dict for {y spans} $wanted_rails {
    if {[dict exists $rail_shapes $y]} {
        set lefts [lmap item [dict get $rail_shapes $y] { [lindex $item 1] xMin }]
        set rights [lmap item [dict get $rail_shapes $y] { [lindex $item 1] xMax }]
        set have [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]]
        set want [list [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]] \
            [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]]
        if {$have ne $want} {
            error "rail at $y spans $have, its rows $want: a rail that changes its extent is not handled"
        }
        continue
    }
    set template [expr {$y - $strip}]
    if {![dict exists $rail_shapes $template]} {
        error "no rail at $template to draw the rail at $y from"
    }
    foreach item [concat [dict get $rail_shapes $template] [rail_stack $template $core_left $core_right]] {
        lassign $item swire box
        if {[$box isVia]} {
            lassign [$box getViaXY] x via_y
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            odb::dbSBox_create $swire $via $x [expr {$via_y + $strip}] [$box getWireShapeType]
        } else {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $strip}] \
                [$box xMax] [expr {[$box yMax] + $strip}] [$box getWireShapeType]
        }
    }
    incr rails_added
}
puts "rails removed with their via stacks: $rails_removed, rails added: $rails_added"

# Power grid in the strip
# Rails, vias and patches below the new core edge go. The straps started at the lower edge of the
# first rail, so their foot moves north by the strip and lands on the new first rail again.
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

# Shared channel pair
# In 2.0 the pair's lower piece ended 13.8 um above the lower row, at rev A's row edge, and fed the
# first rails of the central strip in its middle, where its worst drop lies. That piece grows with
# the row, so that the strip's first rows keep that feed, with via stacks drawn as on the rails
# below. Its pin keeps rev A's end.
set shared_x [expr {round(([lindex $column_x 1] + 683.1 + [lindex $column_x 2]) / 2 * $micron)}]
set pair_end [expr {round([lindex $grid_strip 0] * $micron)}]
set pair_rise [dict get $rises [expr {round($lower_row_y * $micron)}]]
set pair_shapes {}
set stacks_added 0
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getDY] < [$box getDX]} continue
            if {abs(([$box xMin] + [$box xMax]) / 2 - $shared_x) > 5 * $micron || [$box yMax] != $pair_end} continue
            set left [$box xMin]
            set right [$box xMax]
            set shape [list $left [$box yMin] $right [expr {$pair_end + $pair_rise}]]
            set wire_type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $met4 {*}$shape $wire_type
            lappend pair_shapes $shape
            set templates [lsort -integer -decreasing [lmap y [dict keys $wanted_rails] {
                if {$y >= $pair_end} continue
                set y
            }]]
            dict for {y items} $rail_shapes {
                if {![dict exists $wanted_rails $y]} continue
                if {$y - $stack_half < $pair_end || $y + $stack_half > $pair_end + $pair_rise} continue
                if {[[[lindex $items 0 0] getNet] getName] ne $net_name} continue
                set template ""
                foreach candidate $templates {
                    set shapes [rail_stack $candidate $left $right]
                    if {[llength $shapes] && [[[lindex $shapes 0 0] getNet] getName] eq $net_name} {
                        set template $candidate
                        break
                    }
                }
                if {$template eq ""} {
                    error "no via stack on the shared pair's $net_name strap to copy"
                }
                foreach item $shapes {
                    lassign $item stack_wire stack_box
                    if {[$stack_box isVia]} {
                        lassign [$stack_box getViaXY] x via_y
                        set via [$stack_box getTechVia]
                        if {$via eq "NULL"} { set via [$stack_box getBlockVia] }
                        odb::dbSBox_create $swire $via $x [expr {$via_y + $y - $template}] [$stack_box getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire [$stack_box getTechLayer] [$stack_box xMin] \
                            [expr {[$stack_box yMin] + $y - $template}] [$stack_box xMax] \
                            [expr {[$stack_box yMax] + $y - $template}] [$stack_box getWireShapeType]
                    }
                }
                lappend pair_shapes [list $left [expr {$y - $stack_half}] $right [expr {$y + $stack_half}]]
                incr stacks_added
            }
        }
    }
}
puts "shared channel pair: $stacks_added via stacks added, the lower piece up to [expr {($pair_end + $pair_rise) / double($micron)}] um"
if {!$stacks_added} {
    error "the shared channel pair reached no new rail"
}

# SRAM supply stubs at the new place
set old_swires {}
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] { lappend old_swires [$swire getId] }
}
set stubs_drawn [draw_sram_stubs $moved_macros]
puts "SRAM supply stubs of the moved macros: $stubs_removed removed, $stubs_drawn drawn"
if {$stubs_drawn != 2 * $stubs_removed} {
    error "the moved macros had $stubs_removed stub wires (two stubs each) and got $stubs_drawn stubs"
}

set stub_shapes {}
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
        if {[$swire getId] in $old_swires} continue
        foreach box [$swire getWires] {
            lappend stub_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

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

# SRAM ties of the moved macros
# Each tie stands again where the placement stage put it: at the mean of the pins that it drives,
# 5 um below the macro or 3 um above it, with its diodes 2 um to the east.
set ties {}
foreach macro $moved_macros {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        set prefix "[$macro getName]_tie"
        if {[string first $prefix [$inst getName]] != 0} continue
        if {![regexp {^\d+$} [string range [$inst getName] [string length $prefix] end]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach load [$net getITerms] {
                if {[$load getInst] ne $macro} continue
                lassign [$load getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            error "[$inst getName] drives no pin of [$macro getName]"
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 5 * $micron : [$box yMax] + 3 * $micron}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ties $inst
        foreach polarity {hi lo} {
            set diode [$block findInst "[$inst getName]_${polarity}_diode"]
            if {$diode eq "NULL"} continue
            $diode setLocation [expr {$x + 2 * $micron}] $y
            $diode setPlacementStatus PLACED
            lappend ties $diode
        }
    }
}
puts "SRAM ties placed again: [llength $ties]"

# Displaced cells
# Every cell that no longer stands on a row, overlaps a new tap or is a moved tie is dropped on the
# nearest row at its own x, and legalized with every other cell locked.
set tap_boxes {}
foreach tap $new_taps {
    set box [$tap getBBox]
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set displaced $ties
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tap $inst] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {$inst in $ties} continue
    set box [$inst getBBox]
    set off [expr {![covered $rows [$box yMin] [$box xMin] [$box xMax]]}]
    if {!$off} {
        foreach tap $tap_boxes {
            lassign $tap x0 y0 x1 y1
            if {[$box yMin] == $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
                set off 1
                break
            }
        }
    }
    if {$off} { lappend displaced $inst }
}
set row_ys [lsort -integer [dict keys $rows]]
foreach inst $displaced {
    set box [$inst getBBox]
    set best ""
    foreach y $row_ys {
        if {![covered $rows $y [$box xMin] [$box xMax]]} continue
        if {$best eq "" || abs($y - [$box yMin]) < abs($best - [$box yMin])} { set best $y }
    }
    if {$best eq ""} {
        error "[$inst getName]: no row at x [$box xMin]"
    }
    $inst setOrient [expr {(($best - $row_height) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation [$box xMin] $best
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $displaced} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each tie and diode takes the free site nearest its place in its row, within 30 um, before the
# other displaced cells are legalized around them; the placer would otherwise give the ties' places
# next to their pins to whichever cell came first. A tie keeps a site clear on either side.
set others [lmap inst $displaced { if {$inst in $ties} continue; set inst }]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst $ties {
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set pad [expr {[$inst getMaster] eq $tie_master ? $site_width : 0}]
    set start [expr {$core_left + round(([$box xMin] - $core_left) / double($site_width)) * $site_width}]
    set found ""
    for {set step 0} {$step * $site_width <= 30 * $micron && $found eq ""} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {![covered $rows $y [expr {$x - $pad}] [expr {$x + $width + $pad}]]} continue
            set free 1
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    if {[lindex $span 0] < $x + $width + $pad && [lindex $span 1] > $x - $pad} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                set found $x
                break
            }
        }
    }
    if {$found ne ""} {
        $inst setLocation $found $y
        $inst setPlacementStatus LOCKED
        dict lappend taken $y [list [expr {$found - $pad}] [expr {$found + $width + $pad}]]
    }
}
detailed_placement
foreach inst [concat $held $ties] {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance of each SRAM tie of the moved row to the nearest pin that it drives
set farthest 0
foreach inst $ties {
    if {[$inst getMaster] ne $tie_master} continue
    set box [$inst getBBox]
    set nearest ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach load [$net getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} continue
            lassign [$load getAvgXY] found x y
            set distance [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_tie [$inst getName]
    }
}
puts [format "SRAM ties of the moved row: nearest pin at most %.1f um away (%s)" [expr {$farthest / $micron}] $farthest_tie]
set moved_file [open $reports/moved_cells.txt w]
foreach inst $displaced {
    puts $moved_file "[$inst getName] [[$inst getMaster] getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
}
close $moved_file
puts "cells displaced and legalized: [llength $displaced]"

# Nets to route again
# Every net of a moved macro, cell or pin, and every net with a wire segment below the new core
# edge, across a moved macro, a moved obstruction, a new rail, stub or strap. They lose their wires
# here, so that the database and its DEF hold no wire that the cut broke.
set keep_outs [list [list $core_left -1000000 $core_right $core_bottom]]
foreach macro $moved_macros {
    set box [$macro getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keep_outs {*}$moved_obstructions {*}$stub_shapes {*}$pair_shapes
lappend keep_outs [list $core_left [expr {$core_bottom - $stack_half}] $core_right \
    [expr {$core_bottom + $rails_added * $row_height + $stack_half}]]
set touched [dict create]
foreach inst [concat $moved_macros $displaced] {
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
set touched [dict merge $touched [nets_through $keep_outs $touched]]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched_file [open $reports/touched_nets.txt w]
puts $touched_file [join [lsort -dictionary [dict keys $touched]] \n]
close $touched_file
puts "nets to route again: [dict size $touched]"

global_connect
foreach net_name {vccd1 vssd1} {
    check_power_grid -net $net_name
}
write_def $revb_dir/$top.cut.def
write_db $revb_dir/1_cut.odb
