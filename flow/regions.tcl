# Deinterleaver datapath in the strips between and below the SRAM rows. Flops are found by what
# they connect to: capture flops by the SRAM read data at their D pins, write flops by the SRAM write
# pins that their outputs reach, output flops by the decoder ports.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo 2.0
set lower_top [expr {$lower_row_y + 416.54}]
set upper_top [expr {$upper_row_y + 416.54}]
set west_x [expr {$margin_x}]
set east_x [expr {$die_width - $margin_x}]
set strip_boxes [dict create \
    north [list $west_x [expr {$upper_top + $halo}] $east_x [expr {$notch_y - $margin_y}]] \
    central [list $west_x [expr {$lower_top + $halo}] $east_x [expr {$upper_row_y - $halo}]] \
    south [list $west_x $margin_y $east_x [expr {$lower_row_y - $halo}]]]

# Nets reached from a net through buffers and inverters, the net itself included.
proc through_buffers {net} {
    set found [list $net]
    set index 0
    while {$index < [llength $found] && $index < 64} {
        set current [lindex $found $index]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
            }
        }
        incr index
    }
    return $found
}

proc macro_row {inst} {
    expr {[[$inst getBBox] yMin] > $::lower_row_y * $::micron + 1000 ? "upper" : "lower"}
}

set members [dict create north {} central {} south {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__s?e?df} $master]} continue
    set strip ""
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
        foreach iterm [$d_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] isBlock] && [string match dout1* [[$iterm getMTerm] getName]]} {
                set strip [expr {[macro_row $driver] eq "upper" ? "central" : "south"}]
            }
        }
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$strip eq "" && $q_net ne "NULL"} {
        set rows {}
        foreach net [through_buffers $q_net] {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock] && [regexp {^(din0|addr0|wmask0)} [[$iterm getMTerm] getName]]} {
                    lappend rows [macro_row $load]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match dec_* [$bterm getName]]} { set strip south }
            }
        }
        if {$strip eq "" && [llength $rows]} {
            set strip [expr {"lower" in $rows ? "central" : "north"}]
        }
    }
    if {$strip ne ""} { dict lappend members $strip $inst }
}

dict for {strip insts} $members {
    if {![llength $insts]} continue
    set region [odb::dbRegion_create $block "region_$strip"]
    $region setRegionType INCLUSIVE
    lassign [dict get $strip_boxes $strip] x1 y1 x2 y2
    odb::dbBox_create $region [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}] \
        [expr {int($x2 * $micron)}] [expr {int($y2 * $micron)}]
    set group [odb::dbGroup_create $region "group_$strip"]
    foreach inst $insts { $group addInst $inst }
    puts "region $strip: [llength $insts] flops"
}
