source flow/common.tcl
read_stage 3_taps

# Spreads pins evenly along one stretch of an edge, in the order given.
proc place_along {ports layer x0 y0 x1 y1} {
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {($index + 0.5) / $count}]
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
            -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        incr index
    }
}

proc ports_of {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Slot metrics on the west edge, beside the window in the middle of the west arm
set arm_low [expr {$notch_y + 0.1 * ($die_height - $notch_y)}]
set arm_high [expr {$die_height - 0.1 * ($die_height - $notch_y)}]
set slot_ports [concat [lreverse [ports_of {slot_metric[*]}]] slot_valid]
place_along $slot_ports met3 0 $arm_high 0 $arm_low

# AXI, interrupt, clocks, resets and test on the north edge of the west arm
set write_channel [concat [ports_of {s_axi_aw*}] [ports_of {s_axi_w*}] [ports_of {s_axi_b*}]]
set read_channel [concat [ports_of {s_axi_ar*}] [ports_of {s_axi_r*}]]
set test_ports [concat scan_en scan_mode [ports_of {scan_in[*]}] [ports_of {scan_out[*]}]]
set north_ports [concat $write_channel core_clk axi_clk core_rst_n axi_rst_n $read_channel irq $test_ports]
place_along $north_ports met2 20 $die_height [expr {$notch_x - 20}] $die_height

# Marker strobe and lock on the notch's west-facing edge. That edge is an inner one, where
# -force_to_die_boundary would move them to the west edge, so each shape is drawn inside it. The
# router counts the notch as an obstruction and flags a shape at exactly the met3 spacing (0.3 um),
# so the shapes stand 0.5 um clear of it.
set middle [expr {($notch_y + $die_height) / 2}]
set rng_y $middle
foreach port {rng_strobe rng_lock} {
    set track [expr {0.34 + 0.68 * round(($rng_y - 0.34) / 0.68)}]
    place_pin -pin_name $port -layer met3 -location [list [expr {$notch_x - 1.0}] $track] -pin_size {1.0 0.3}
    set rng_y [expr {$rng_y - 10.0}]
}

# Symbols to the decoder on the south edge at the mouth of the shared channel, which brings them down
# from the bank select in the middle of the central strip
set dec_ports [concat [ports_of {dec_symbol[*]}] dec_valid dec_cw_start]
set shared_middle [expr {([lindex $column_x 1] + 683.1 + [lindex $column_x 2]) / 2}]
set dec_span [expr {0.92 * [llength $dec_ports]}]
place_along $dec_ports met2 [expr {$shared_middle - $dec_span / 2}] 0 [expr {$shared_middle + $dec_span / 2}] 0

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins left unplaced"
}

write_stage 4_pins
