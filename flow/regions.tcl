# Placement regions. The deinterleaver's datapath goes to the central strip, found by what the flops
# connect to: each macro's read capture under its own dout0 pins, the write register and the control
# at the strip's west end, where the west channel brings the write word down from the arm, and the
# output registers in the middle, where the read words meet and the shared channel takes dec_* down to
# the south edge. The aligner sits at the arm's foot above the west channel, the lock machine at the
# notch corner and the registers under the north pins, and the window, correlator and peak select
# fill the rest of the arm.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo 2.0
set sram_width 683.1
set sram_height 416.54
set lower_top [expr {$lower_row_y + $sram_height}]
set left $margin_x
set arm_bottom [expr {$notch_y - $margin_y}]
set arm_right [expr {$notch_x - $margin_x}]
set arm_top [expr {$die_height - $margin_y}]
set col0 [lindex $column_x 0]
set shared_middle [expr {([lindex $column_x 1] + $sram_width + [lindex $column_x 2]) / 2}]

# The strip's upper half faces the high words, its lower half the low words.
set strip_y [list [expr {$lower_top + $halo}] [expr {$upper_row_y - $halo}]]
set strip_middle [expr {($lower_top + $upper_row_y) / 2}]
set high_y [list $strip_middle [lindex $strip_y 1]]
set low_y [list [lindex $strip_y 0] $strip_middle]

# Each column's dout0 pins lie 141 to 530 um from the macro's own west edge, mirrored in columns 1 and 3.
proc capture_x {bank} {
    set x [lindex $::column_x $bank]
    if {$bank % 2} {
        return [list [expr {$x + 683.1 - 540}] [expr {$x + 683.1 - 130}]]
    }
    list [expr {$x + 130}] [expr {$x + 540}]
}

# Each region is a list of boxes. The west arm's detection datapath fills the arm around the foot,
# the notch corner and the registers, so that the placer does not spread it into the strip.
set boxes [dict create \
    write [list [list $left $strip_middle [expr {$col0 + 150}] [lindex $strip_y 1]]] \
    deinterleaver [list [list [expr {[lindex $column_x 3] + $sram_width - 330}] [lindex $strip_y 0] \
                              [expr {$die_width - $margin_x}] [lindex $strip_y 1]]] \
    select [list [list [expr {$shared_middle - 250}] [lindex $strip_y 0] [expr {$shared_middle + 250}] [expr {[lindex $strip_y 0] + 0.4 * ([lindex $strip_y 1] - [lindex $strip_y 0])}]]] \
    foot [list [list $left $arm_bottom [expr {$left + 200}] [expr {$arm_bottom + 60}]]] \
    notch [list [list [expr {$arm_right - 250}] $arm_bottom $arm_right [expr {$arm_bottom + 100}]]] \
    registers [list [list $left [expr {$arm_top - 40}] $arm_right $arm_top]] \
    arm [list [list $left [expr {$arm_bottom + 100}] $arm_right [expr {$arm_top - 40}]] \
              [list $left [expr {$arm_bottom + 60}] [expr {$left + 200}] [expr {$arm_bottom + 100}]] \
              [list [expr {$left + 200}] $arm_bottom [expr {$arm_right - 250}] [expr {$arm_bottom + 100}]]]]
foreach bank {0 1 2 3} {
    lassign [capture_x $bank] x1 x2
    dict set boxes high_capture_$bank [list [list $x1 [lindex $high_y 0] $x2 [lindex $high_y 1]]]
    dict set boxes low_capture_$bank [list [list $x1 [lindex $low_y 0] $x2 [lindex $low_y 1]]]
}

proc is_buffer {inst} {
    regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {__s?e?df} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Nets reached from a net through buffers and inverters, the net itself included
proc through_buffers {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && $index < 64} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend found [output_net $inst]
            }
        }
    }
    return $found
}

proc macro_row {inst} {
    expr {[[$inst getBBox] yMin] > $::lower_row_y * $::micron + 1000 ? "upper" : "lower"}
}

proc macro_bank {inst} {
    if {![regexp $::env(MACRO_BANK_PATTERN) [$inst getName] -> bank]} {
        error "macro [$inst getName]: no bank number in its name (MACRO_BANK_PATTERN)"
    }
    return $bank
}

# Cells that feed a flop's D pin, back to the first flops, SRAMs or ports
proc data_cone {flop} {
    set cone {}
    set nets [list [[$flop findITerm D] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $cone $driver]} continue
            dict set cone $driver 1
            if {[is_flop $driver] || [[$driver getMaster] isBlock]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { lappend nets [$input getNet] }
            }
        }
    }
    dict keys $cone
}

set members [dict create]
proc assign {inst group} {
    if {![dict exists $::members $inst]} { dict set ::members $inst $group }
}

# Read capture beside each macro's dout0 pins
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} continue
    foreach iterm [$d_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] isBlock] && [string match dout0* [[$iterm getMTerm] getName]]} {
            assign $inst [expr {[macro_row $driver] eq "upper" ? "high" : "low"}]_capture_[macro_bank $driver]
        }
    }
}

# Output registers. The select's gates stay free, so that each pair of banks is merged beside its
# banks and one read word passes each column.
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [output_net $inst] eq "NULL"} continue
    set port ""
    foreach net [through_buffers [output_net $inst]] {
        foreach bterm [$net getBTerms] {
            if {[string match dec_* [$bterm getName]]} { set port [$bterm getName] }
        }
    }
    if {$port eq ""} continue
    assign $inst select
}

# Arm plan, off by default. Each window quarter gets a column of the arm with its words and the
# segment sums that read them, so that the long wires carry 7-bit partial sums, and 'quarters-column'
# gives the scores and their adders a column between quarters 2 and 1. None of the three routed the
# grade better than the regions above (runs/grade_layout.rst).
set arm_plan $::env(ARM_PLAN)
if {$arm_plan ni {"" quarters quarters-open quarters-column}} {
    error "unknown arm plan '$arm_plan' (ARM_PLAN)"
}
set plan_groups {}
if {$arm_plan in {quarters quarters-open}} {
    set plan_groups {quarter_3 quarter_2 quarter_1 quarter_0}
} elseif {$arm_plan eq "quarters-column"} {
    set plan_groups {quarter_3 quarter_2 scores quarter_1 quarter_0}
}

# Quarter 3 holds words 0 to 7 at the slot pins and quarter 0 the oldest, words 24 to 32. Words 8, 16
# and 24 are read by two quarters and go with the older one. A window flop's bit gives its word (80
# bits a word), a segment flop's bit its quarter (20 offsets of 4 quarters of 7 bits).
proc quarter_of {name} {
    if {[regexp {^u_window\.window\\?\[(\d+)\\?\]} $name -> bit]} {
        return quarter_[expr {3 - min(3, $bit / 80 / 8)}]
    }
    if {[regexp {^u_correlator\.segment\\?\[(\d+)\\?\]} $name -> bit]} {
        return quarter_[expr {$bit % 28 / 7}]
    }
    return ""
}

# The rest by module: the deinterleaver's write register at the strip's west end, where the west
# channel brings the write word down from the arm, and its pointers, addresses and bank selects beside
# it, from where the address trunk runs along the strip; its later pipeline stages, the branch 15
# register and the output registers in the middle of the strip; the aligner at the arm's foot above
# the west channel; the lock machine at the notch corner; the registers and the reset synchronizers
# under the north pins, where the resets come in; and the window, correlator and peak select in the
# rest of the arm
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    if {[regexp {^u_deinterleaver\.(bypass|[cd]_|dec_)} $name]} {
        assign $inst select
    } elseif {[regexp {^u_deinterleaver\.[ab]_symbol} $name]} {
        assign $inst write
    } elseif {[string match u_deinterleaver.* $name]} {
        assign $inst deinterleaver
    } elseif {[string match u_aligner.* $name]} {
        assign $inst foot
    } elseif {[string match u_lock_fsm.* $name]} {
        assign $inst notch
    } elseif {[regexp {^(u_core_regs|u_axi_regs|u_core_reset_sync|u_axi_reset_sync|core_reset_delay)} $name]} {
        assign $inst registers
    } elseif {[llength $plan_groups] && [quarter_of $name] ne ""} {
        assign $inst [quarter_of $name]
    } elseif {"scores" in $plan_groups && [string match u_correlator.score* $name]} {
        assign $inst scores
    } elseif {[string match u_window.* $name] || [string match u_correlator.* $name] || [string match u_peak_select.* $name]} {
        assign $inst arm
    }
}

# Logic in front of the arm's flops never goes to the strip, even where synthesis shares it with the
# deinterleaver: a path from the registers to the lock machine would cross the SRAM row twice.
set arm_groups [concat {arm foot notch registers arm_glue} $plan_groups]
set arm_cone [dict create]
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $members $inst] && [dict get $members $inst] in [concat {arm foot notch registers} $plan_groups]} {
        lappend nets [[$inst findITerm D] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $arm_cone $driver] || [is_flop $driver] || [[$driver getMaster] isBlock]} continue
        dict set arm_cone $driver 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
    }
}

# The tree sums' adders read the segment sums of all four quarters and would become glue, so they are
# held with the scores in their column.
foreach {inst group} $members {
    if {$group ne "scores"} continue
    foreach cell [data_cone $inst] {
        if {![is_flop $cell] && ![[$cell getMaster] isBlock]} { assign $cell scores }
    }
}

# The logic in front of the strip's own flops (enable muxes, pointer arithmetic) stays with them, so
# that the write word crosses from the arm once, as flop inputs. Logic that synthesis shares with the
# arm's flops is left to the glue below.
foreach group {write deinterleaver} {
    set cone [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $members $inst] || [dict get $members $inst] ne $group} continue
        dict set cone $inst 1
        foreach cell [data_cone $inst] {
            if {![[$cell getMaster] isBlock] && ![is_flop $cell]} { dict set cone $cell 1 }
        }
    }

    # A cell is the group's own when all its loads are the group's flops or its own cells.
    set own [dict create]
    dict for {cell _} $cone {
        if {[is_flop $cell]} { dict set own $cell 1 }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {cell _} $cone {
            if {[dict exists $own $cell] || [dict exists $arm_cone $cell] || [output_net $cell] eq "NULL"} continue
            set all_own 1
            foreach iterm [[output_net $cell] getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $own [$iterm getInst]]} { set all_own 0 }
            }
            if {$all_own} {
                dict set own $cell 1
                assign $cell $group
                set changed 1
            }
        }
    }
}

# Logic between members follows them: a cell whose neighbours with a place (members and other flops)
# all lie in one group joins it, until nothing changes. Clock gates go with their enable. Tie cells,
# and nets of more than 32 pins (clocks, resets, scan enable), are not followed.
set open_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || [is_flop $inst] || [$master isBlock]} continue
    if {[$master getType] ne "CORE" || [string match *__conb_* [$master getName]]} continue
    lappend open_cells $inst
}
set changed 1
while {$changed} {
    set changed 0
    set still_open {}
    foreach inst $open_cells {
        set groups {}
        set gate [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {$gate && [[$iterm getMTerm] getName] ne "GATE"} continue
            if {[llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $members $neighbour]} {
                    lappend groups [dict get $members $neighbour]
                } elseif {[is_flop $neighbour]} {
                    lappend groups elsewhere
                }
            }
            if {[llength [$net getBTerms]]} { lappend groups elsewhere }
        }
        set groups [lsort -unique $groups]
        if {[dict exists $arm_cone $inst] && $groups ni $arm_groups} {
            lappend still_open $inst
        } elseif {[llength $groups] == 1 && $groups ne "elsewhere"} {
            dict set members $inst $groups
            set changed 1
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
}

# Glue. A cell left between groups would be spread into whichever region has room, so one that
# touches a group of the arm is kept anywhere in the arm, and one that touches the strip's groups
# anywhere in the strip.
dict set boxes arm_glue [list [list $left $arm_bottom $arm_right $arm_top]]
dict set boxes strip_glue [list [list $left [lindex $strip_y 0] [expr {$die_width - $margin_x}] [lindex $strip_y 1]]]
set changed 1
while {$changed} {
    set changed 0
    set still_open {}
    foreach inst $open_cells {
        set side ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $members $neighbour]} continue
                if {[dict get $members $neighbour] in $arm_groups} {
                    set side arm_glue
                } elseif {$side eq ""} {
                    set side strip_glue
                }
            }
        }
        if {$side ne ""} {
            dict set members $inst $side
            set changed 1
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
}
puts "cells of no group: [llength $open_cells]"

# The SRAM tie cells and their diodes on the port-0 faces stay in the strip. A cell of no group is kept
# out of every region, and the strip is all regions.
foreach inst [$block getInsts] {
    if {![regexp {_tie\d+(_(hi|lo)_diode)?$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y > [lindex $strip_y 0] * $micron - 5 * $micron && $y < [lindex $strip_y 1] * $micron} {
        dict set members $inst strip_glue
    }
}

# Plan columns across the arm under the registers, in chain order from the slot pins, each as wide
# as its cells need at a common fill. The peak select, with the scores where they have no column,
# keeps the arm's two lower boxes between the foot and the notch, or the whole arm under
# 'quarters-open'.
if {[llength $plan_groups]} {
    set column_area [dict create]
    foreach group $plan_groups {
        dict set column_area $group 0.0
    }
    foreach {inst group} $members {
        if {$group ni $plan_groups} continue
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        dict set column_area $group [expr {[dict get $column_area $group] + $area}]
    }
    lassign [lindex [dict get $boxes arm] 0] column_left column_bottom column_right column_top
    set column_total [tcl::mathop::+ {*}[dict values $column_area]]
    set x $column_left
    foreach group $plan_groups {
        set width [expr {($column_right - $column_left) * [dict get $column_area $group] / $column_total}]
        dict set boxes $group [list [list $x $column_bottom [expr {$x + $width}] $column_top]]
        set x [expr {$x + $width}]
    }
    if {$arm_plan ne "quarters-open"} {
        dict set boxes arm [lrange [dict get $boxes arm] 1 end]
    }
}

dict for {name region_boxes} $boxes {
    set insts [lmap {inst group} $members { if {$group ne $name} continue; set inst }]
    if {![llength $insts]} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $block "region_$name"]
    $region setRegionType INCLUSIVE
    set box_area 0.0
    foreach box $region_boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}] \
            [expr {int($x2 * $micron)}] [expr {int($y2 * $micron)}]
        set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region "group_$name"]
    foreach inst $insts { $group addInst $inst }
    set flops [llength [lmap inst $insts { if {![is_flop $inst]} continue; set inst }]]
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($micron * $micron)}]
    }
    puts [format "region %-15s %4d flops, %4d other cells, %6.0f um2, %3.0f%% of its boxes" $name $flops \
        [expr {[llength $insts] - $flops}] $area [expr {100.0 * $area / $box_area}]]
}

# The strip's cells are padded in placement, so that they spread along the strip instead of packing
# to the arm's density under the wires that pass them.
set strip_cells [lmap {inst group} $members {
    if {$group ni {write deinterleaver select strip_glue} && ![string match *_capture_* $group]} continue
    set inst
}]
