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

# One met4 pair in the middle of every channel beside the SRAMs
set strap_width 1.6
set pair_spacing 1.6
set pair_width [expr {2 * $strap_width + $pair_spacing}]
set channel_x {}
set left $margin_x
foreach column $column_x name {west col01 col12 col23} {
    lappend channel_x [expr {$left + ($column - $left) / 2}]
    set left [expr {$column + 683.1}]
}
lappend channel_x [expr {$left + $channel_width(east) / 2}]
foreach x $channel_x {
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing -pitch $die_width \
        -offset [expr {$x - $margin_x - $pair_width / 2}] -number_of_straps 1
}

# Pairs every 60 um over the west arm, clear of the channel pairs; over the SRAMs pdngen drops them.
# The strips' rails run the full width and are fed where they cross the channel pairs, and the
# strips keep their met3 for signals.
set pitch 60.0
for {set x [expr {$margin_x + 30}]} {$x < $notch_x - 20} {set x [expr {$x + $pitch}]} {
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

# SRAM supply stubs. Each SRAM's rings are reached by met3 through the corridors that the run-time
# LEF opens at the ring corners, from the nearest met4 strap of the same net in the side channel.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via [$tech findVia M3M4_PR]
set micron [$block getDbUnitsPerMicron]
set overlap [expr {int(1.0 * $micron)}]
set stubs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "[$inst getName]: stubs are drawn for R0 and MX only, not $orient"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} continue
        set straps {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} continue
                if {[$sbox getDY] > [$sbox getDX]} { lappend straps $sbox }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $met3 || [$shape getDX] < [$shape getDY]} continue
                set ring_left [expr {$origin_x + [$shape xMin]}]
                set ring_right [expr {$origin_x + [$shape xMax]}]
                # Each stub is as tall as the ring it lands on, so that the two make no notch.
                set half_stub [expr {([$shape yMax] - [$shape yMin]) / 2}]
                if {$orient eq "MX"} {
                    set center [expr {$origin_y + [$master getHeight] - ([$shape yMin] + [$shape yMax]) / 2}]
                } else {
                    set center [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
                }
                foreach side {left right} {
                    set best ""
                    foreach strap $straps {
                        if {[$strap yMin] > $center - $half_stub || [$strap yMax] < $center + $half_stub} continue
                        if {$side eq "left" && [$strap xMax] <= [$box xMin]} {
                            if {$best eq "" || [$strap xMax] > [$best xMax]} { set best $strap }
                        }
                        if {$side eq "right" && [$strap xMin] >= [$box xMax]} {
                            if {$best eq "" || [$strap xMin] < [$best xMin]} { set best $strap }
                        }
                    }
                    if {$best eq ""} {
                        error "[$inst getName]/[$net getName]: no met4 strap in the $side channel"
                    }
                    if {$side eq "left"} {
                        set x1 [$best xMin]
                        set x2 [expr {$ring_left + $overlap}]
                    } else {
                        set x1 [expr {$ring_right - $overlap}]
                        set x2 [$best xMax]
                    }
                    odb::dbSBox_create $swire $met3 $x1 [expr {$center - $half_stub}] $x2 [expr {$center + $half_stub}] STRIPE
                    set strap_center [expr {([$best xMin] + [$best xMax]) / 2}]
                    foreach dx {-0.6 -0.2 0.2 0.6} {
                        foreach dy {-0.2 0.2} {
                            odb::dbSBox_create $swire $via [expr {$strap_center + int($dx * $micron)}] \
                                [expr {$center + int($dy * $micron)}] STRIPE
                        }
                    }
                    incr stubs
                }
            }
        }
    }
}
puts "SRAM supply stubs: $stubs"

foreach net {vccd1 vssd1} {
    check_power_grid -net $net -floorplanning
}

write_stage 5_grid
