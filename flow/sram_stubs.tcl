# SRAM supply stubs. Each SRAM's rings are reached by met3 through the corridors that the run-time
# LEF opens at the ring corners, from the met4 strap of the same net in the channel beside its port-0
# edge. The port-1 edge faces a tie gap, which has no strap.
# Each macro in the list gets stubs to the nearest strap of each supply on either side.
proc draw_sram_stubs {macros} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set met3 [$tech findLayer met3]
    set met4 [$tech findLayer met4]
    set via [$tech findVia M3M4_PR]
    set micron [$block getDbUnitsPerMicron]
    set overlap [expr {int(1.0 * $micron)}]
    set reach [expr {int(50.0 * $micron)}]
    set stubs 0
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "[$inst getName]: stubs are drawn for R0, MX, MY and R180 only, not $orient"
        }
        set flip_x [expr {$orient in {MY R180}}]
        set flip_y [expr {$orient in {MX R180}}]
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
            set reached 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $met3 || [$shape getDX] < [$shape getDY]} continue
                    if {$flip_x} {
                        set ring_left [expr {[$box xMax] - [$shape xMax]}]
                        set ring_right [expr {[$box xMax] - [$shape xMin]}]
                    } else {
                        set ring_left [expr {[$box xMin] + [$shape xMin]}]
                        set ring_right [expr {[$box xMin] + [$shape xMax]}]
                    }
                    # Each stub is as tall as the ring it lands on, so that the two make no notch.
                    set half_stub [expr {([$shape yMax] - [$shape yMin]) / 2}]
                    if {$flip_y} {
                        set center [expr {[$box yMax] - ([$shape yMin] + [$shape yMax]) / 2}]
                    } else {
                        set center [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
                    }
                    foreach side {left right} {
                        set best ""
                        foreach strap $straps {
                            if {[$strap yMin] > $center - $half_stub || [$strap yMax] < $center + $half_stub} continue
                            if {$side eq "left" && [$strap xMax] <= [$box xMin] && [$strap xMax] > [$box xMin] - $reach} {
                                if {$best eq "" || [$strap xMax] > [$best xMax]} { set best $strap }
                            }
                            if {$side eq "right" && [$strap xMin] >= [$box xMax] && [$strap xMin] < [$box xMax] + $reach} {
                                if {$best eq "" || [$strap xMin] < [$best xMin]} { set best $strap }
                            }
                        }
                        if {$best eq ""} continue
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
                        incr reached
                    }
                }
            }
            if {!$reached} {
                error "[$inst getName]/[$net getName]: no met4 strap of the net within 50 um of either side"
            }
        }
    }
    return $stubs
}
