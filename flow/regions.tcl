# Placement regions. The deinterleaver's datapath goes to the strips where its SRAM pins are, found by
# what the flops connect to: each bank's read capture under its own dout1 pins, and the 4:1 select
# between banks 1 and 2 above col12, where the selected word goes south. The lock machine and aligner
# go to the notch corner and the registers to the north pins, so that the west arm keeps the window,
# correlator and peak select, which the placer spreads best on its own.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo 2.0
set sram_width 683.1
set sram_height 416.54
set lower_top [expr {$lower_row_y + $sram_height}]
set upper_top [expr {$upper_row_y + $sram_height}]
set left $margin_x
set right [expr {$die_width - $margin_x}]
set arm_bottom [expr {$notch_y - $margin_y}]
set arm_right [expr {$notch_x - $margin_x}]
set arm_top [expr {$die_height - $margin_y}]
set col1 [lindex $column_x 1]
set col2 [lindex $column_x 2]

# Strips by height: the north strip, the central strip's upper half (high read) and lower half
# (low write and control), and the south strip above rev B's strip (low read)
set north_y [list [expr {$upper_top + $halo}] $arm_bottom]
set central_middle [expr {($lower_top + $upper_row_y) / 2}]
set high_read_y [list $central_middle [expr {$upper_row_y - $halo}]]
set low_write_y [list [expr {$lower_top + $halo}] $central_middle]
set low_read_y [list [expr {$margin_y + $revb_strip}] [expr {$lower_row_y - $halo}]]

# Across: each bank's capture under its dout1 pins (143 to 530 um into the macro), and the select
# between banks 1 and 2
set select_x [list [expr {$col1 + 483}] [expr {$col2 + 200}]]
proc capture_x {bank} {
    set x [lindex $::column_x $bank]
    set from [expr {$bank == 2 ? 200 : 120}]
    set to [expr {$bank == 1 ? 483 : 560}]
    list [expr {$x + $from}] [expr {$x + $to}]
}

set boxes [dict create \
    north_write [concat $left [lindex $north_y 0] $arm_right [lindex $north_y 1]] \
    low_write [concat $left [lindex $low_write_y 0] [expr {$col2 + 200}] [lindex $low_write_y 1]] \
    high_select [concat [lindex $select_x 0] [lindex $high_read_y 0] [lindex $select_x 1] [lindex $high_read_y 1]] \
    low_select [concat [lindex $select_x 0] [lindex $low_read_y 0] [lindex $select_x 1] [lindex $low_read_y 1]] \
    notch [list [expr {$arm_right - 250}] $arm_bottom $arm_right [expr {$arm_bottom + 100}]] \
    registers [list $left [expr {$arm_top - 40}] $arm_right $arm_top]]
foreach bank {0 1 2 3} {
    lassign [capture_x $bank] x1 x2
    dict set boxes high_capture_$bank [list $x1 [lindex $high_read_y 0] $x2 [lindex $high_read_y 1]]
    dict set boxes low_capture_$bank [list $x1 [lindex $low_read_y 0] $x2 [lindex $low_read_y 1]]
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

# Read capture beside each macro's dout1 pins, write bus beside its din0 pins
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
        foreach iterm [$d_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] isBlock] && [string match dout1* [[$iterm getMTerm] getName]]} {
                assign $inst [expr {[macro_row $driver] eq "upper" ? "high" : "low"}]_capture_[macro_bank $driver]
            }
        }
    }
    if {[output_net $inst] eq "NULL"} continue
    set rows {}
    foreach net [through_buffers [output_net $inst]] {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] && [string match din0* [[$iterm getMTerm] getName]]} {
                lappend rows [macro_row $load]
            }
        }
    }
    if {[llength $rows]} {
        assign $inst [expr {"lower" in $rows ? "low_write" : "north_write"}]
    }
}

# Output registers and the select behind them: the high word's above the lower row, the low word's,
# valid and codeword start below it. Cells that serve both words stay free.
set cone_group [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [output_net $inst] eq "NULL"} continue
    set port ""
    foreach net [through_buffers [output_net $inst]] {
        foreach bterm [$net getBTerms] {
            if {[string match dec_* [$bterm getName]]} { set port [$bterm getName] }
        }
    }
    if {$port eq ""} continue
    assign $inst low_select
    set group [expr {[regexp {^dec_symbol\[(\d+)\]$} $port -> bit] && $bit >= 32 ? "high_select" : "low_select"}]
    foreach cell [data_cone $inst] {
        if {[[$cell getMaster] isBlock] || [dict exists $members $cell]} continue
        if {[dict exists $cone_group $cell] && [dict get $cone_group $cell] ne $group} {
            dict set cone_group $cell shared
        } else {
            dict set cone_group $cell $group
        }
    }
}
dict for {cell group} $cone_group {
    if {$group ne "shared"} { assign $cell $group }
}

# Control by module: the rest of the deinterleaver (hand-over register, pointers, addresses and bank
# selects) beside the high write word under the west arm, from where the address trunks reach every
# macro's side pins down the channels; the lock machine and aligner at the notch corner; and the
# registers under the north pins
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    if {[string match u_deinterleaver.a_symbol* $name]} {
        assign $inst north_write
    } elseif {[string match u_deinterleaver.* $name]} {
        assign $inst north_write
    } elseif {[string match u_lock_fsm.* $name] || [string match u_aligner.* $name]} {
        assign $inst notch
    } elseif {[string match u_core_regs.* $name] || [string match u_axi_regs.* $name]} {
        assign $inst registers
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
        if {[llength $groups] == 1 && $groups ne "elsewhere"} {
            dict set members $inst $groups
            set changed 1
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
}

dict for {name box} $boxes {
    set insts [lmap {inst group} $members { if {$group ne $name} continue; set inst }]
    if {![llength $insts]} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $block "region_$name"]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}] \
        [expr {int($x2 * $micron)}] [expr {int($y2 * $micron)}]
    set group [odb::dbGroup_create $region "group_$name"]
    foreach inst $insts { $group addInst $inst }
    set flops [llength [lmap inst $insts { if {![is_flop $inst]} continue; set inst }]]
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($micron * $micron)}]
    }
    set density [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "region %-15s %4d flops, %4d other cells, %6.0f um2, %3.0f%% of its box" $name $flops \
        [expr {[llength $insts] - $flops}] $area $density]
}
