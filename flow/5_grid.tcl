source flow/common.tcl
read_stage 4_pins

# Supplies, named as on the SRAMs
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# The met4 straps are the block's supply pins, where the top's met5 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# One met4 pair in the middle of each channel beside the SRAMs' port-0 edges; the tie gaps have none
set strap_width 1.6
set pair_spacing 1.6
set pair_width [expr {2 * $strap_width + $pair_spacing}]
set channel_x [list [expr {($margin_x + [lindex $column_x 0]) / 2}] \
    [expr {([lindex $column_x 1] + 683.1 + [lindex $column_x 2]) / 2}] \
    [expr {([lindex $column_x 3] + 683.1 + $die_width - $margin_x) / 2}]]
foreach x $channel_x {
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing -pitch $die_width \
        -offset [expr {$x - $margin_x - $pair_width / 2}] -number_of_straps 1
}

# Two pairs over the west arm, 100 um in from its edges and clear of the channel pairs; over the SRAMs
# pdngen drops them. The via stacks from met4 to the rails take met3 tracks along each pair: at a pitch
# of 60 um global routing overflowed along every pair, and at 120 to 200 um along the ones that crossed
# the arm's middle, where the correlator's sums meet the peak select. The rails between the pairs are
# 500 um long. The strip's rails run the full width and are fed where they cross the channel pairs,
# and the strip keeps its met3 for signals.
set pitch 500.0
for {set x [expr {$margin_x + 100}]} {$x < $notch_x - 20} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach taken $channel_x {
        if {abs($x - $taken) < 15} { set clear 0 }
    }
    if {!$clear} continue
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing -pitch $die_width \
        -offset [expr {$x - $margin_x - $pair_width / 2}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {met1 met4}

pdngen

# The arm's straps end at the arm. Below it their pieces would end at the SRAMs' north and south
# faces, whose met4 pins need the room; the strips there are fed by the channel pairs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set arm_bottom [expr {round(($notch_y - $margin_y) * $micron)}]
set arm_right [expr {round(($notch_x - $margin_x) * $micron)}]
set channel_straps [lmap x $channel_x { expr {round($x * $micron)} }]
set trimmed 0
foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$middle > $arm_right || [$box yMin] >= $arm_bottom} continue
            set near_channel 0
            foreach x $channel_straps {
                if {abs($middle - $x) < 5 * $micron} { set near_channel 1 }
            }
            if {$near_channel} continue
            # Vias and the small shapes of the via stacks go; rails stay.
            if {[$box isVia] || ([$box getTechLayer] ne $met4 && [$box getDX] < 10 * $micron)} {
                odb::dbSBox_destroy $box
                incr trimmed
                continue
            }
            if {[$box getTechLayer] ne $met4 || [$box getDY] < [$box getDX]} continue
            set top [$box yMax]
            set left [$box xMin]
            set right [$box xMax]
            odb::dbSBox_destroy $box
            if {$top > $arm_bottom} {
                odb::dbSBox_create $swire $met4 $left $arm_bottom $right $top STRIPE
            }
            incr trimmed
        }
    }
}
# The straps' pin shapes are trimmed alike: each net's pin is drawn again without the pieces below
# the arm.
foreach net_name {vccd1 vssd1} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set middle [expr {([$box xMin] + [$box xMax]) / 2}]
                set near_channel 0
                foreach x $channel_straps {
                    if {abs($middle - $x) < 5 * $micron} { set near_channel 1 }
                }
                if {$middle < $arm_right && [$box yMin] < $arm_bottom && [$box getTechLayer] eq $met4 && !$near_channel} {
                    incr trimmed
                    if {[$box yMax] <= $arm_bottom} continue
                    lset shape 2 $arm_bottom
                }
                lappend kept $shape
            }
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $kept {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus FIRM
        }
    }
}
puts "arm straps trimmed to the arm: $trimmed shapes"

# The shared channel's pair stops at the strip. The read words of both halves and the write word cross
# it there, and the pair's via stacks to every rail took enough met3 tracks to overflow global routing
# along it. The strip's rails are fed by the west and east pairs alone. The cut is that of the rows as
# planned, so that a layout whose rows move south keeps rev A's supply pins.
if {![info exists grid_strip]} {
    set grid_strip [list [expr {$lower_row_y + 416.54}] $upper_row_y]
}
set strip_bottom [expr {round([lindex $grid_strip 0] * $micron)}]
set strip_top [expr {round([lindex $grid_strip 1] * $micron)}]
# The upper row's supply stubs need the pair down to the row's own edge, below the pin's end.
set wire_top [expr {min($strip_top, round($upper_row_y * $micron))}]
set shared_strap [expr {round([lindex $channel_x 1] * $micron)}]
set cut 0
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($middle - $shared_strap) > 5 * $micron} continue
            if {[$box yMax] <= $strip_bottom || [$box yMin] >= $wire_top} continue
            if {[$box isVia] || ([$box getTechLayer] ne $met4 && [$box getDX] < 10 * $micron)} {
                odb::dbSBox_destroy $box
                incr cut
                continue
            }
            if {[$box getTechLayer] ne $met4} continue
            set pieces [list [list [$box yMin] $strip_bottom] [list $wire_top [$box yMax]]]
            set left [$box xMin]
            set right [$box xMax]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece low high
                if {$high > $low} { odb::dbSBox_create $swire $met4 $left $low $right $high STRIPE }
            }
            incr cut
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set middle [expr {([$box xMin] + [$box xMax]) / 2}]
                if {abs($middle - $shared_strap) <= 5 * $micron && [$box yMin] < $strip_bottom && [$box yMax] > $strip_top} {
                    lappend kept [lreplace $shape 4 4 $strip_bottom] [lreplace $shape 2 2 $strip_top]
                } else {
                    lappend kept $shape
                }
            }
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $kept {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus FIRM
        }
    }
}
puts "shared channel pair cut at the strip: $cut shapes"

# SRAM supply stubs
source flow/sram_stubs.tcl
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "SRAM supply stubs: [draw_sram_stubs $macros]"

foreach net {vccd1 vssd1} {
    check_power_grid -net $net -floorplanning
}

write_stage 5_grid
