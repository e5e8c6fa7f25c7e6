# ECO of sizing, buffers and hold cells on a routed database, judged on extracted wires. The caller
# reads the database and the constraints and sets reports, the folder for the ECO's reports.

# Routed nets are extracted with each corner's rules, maximum at the slow corner and minimum at the
# fast one.
proc read_parasitics {label} {
    estimate_parasitics -placement
    foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
        set unrouted [read_routed_parasitics $corner $rules $::reports/${label}_$corner.spef $corner]
        if {$unrouted} {
            error "$unrouted nets have no wire"
        }
    }
}

# The margins that the repair aims for: sign-off extracts the same wires with its own tool. A layout
# with a setup goal above zero sets ECO_SETUP_MARGIN to it.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin 0.02

proc report_state {label} {
    set setup [worst_slack -max]
    set hold_slow [worst_slack -min -scene slow]
    set hold_fast [worst_slack -min -scene fast]
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -violators
    }
    set slew_misses [regexp -all -line {VIOLATED} $electrical]
    puts [format "%s: setup %.3f ns, hold %.3f ns slow, %.3f ns fast, %d slew and load misses" $label \
        $setup $hold_slow $hold_fast $slew_misses]
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::reports/${label}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $::reports/${label}_hold.rpt
    set report [open $::reports/${label}_electrical.rpt w]
    puts $report $electrical
    close $report
    return [list $setup [expr {min($hold_slow, $hold_fast)}] $slew_misses]
}

proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc routed_eco {} {
    set block [ord::get_db_block]
    set reports $::reports
    read_parasitics before
    lassign [report_state before] setup hold slew_misses
    if {$setup >= $::setup_margin && $hold >= $::hold_margin && !$slew_misses} {
        puts "ECO: nothing to repair"
        return
    }

    # Cells as they stand, to tell new and resized cells from the rest afterwards
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [connections $net]
    }

    # Repair on the extracted wires, with the routes updated for what it changes. Logic stays: only
    # sizing, buffers and hold cells.
    global_route -allow_congestion
    global_route -start_incremental
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    if {$slew_misses} {
        repair_design
    }
    if {$setup < $::setup_margin} {
        repair_timing -setup -sequence {size buffer} -setup_margin $::setup_margin -skip_last_gasp
    }
    if {$hold < $::hold_margin} {
        repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap
    }
    # Sizing for setup can load a pin close to its limit, which sign-off's extraction then finds over
    # it (an SRAM's dout0 at 29.2 fF against 27.6 fF in 2.2 rev B), so loads keep a margin.
    if {$setup < $::setup_margin} {
        repair_design -cap_margin 10
    }

    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO: [llength $changed] cells new or resized"

    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        set new_pins [connections $net]
        set moved 0
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} { set moved 1 }
        }
        if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $new_pins} {
            lappend touched $net
        }
    }
    # A net or cell under dont_touch, such as a planned clock net at a resized flop, is opened for the
    # new wire alone.
    foreach net $touched {
        if {[$net getSigType] in {POWER GROUND}} continue
        set held [lmap iterm [$net getITerms] { expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]} }]
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch $net_held
    }
    puts "ECO: [llength $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    puts "antenna violations after the ECO: $antennas"

    # The new wires' antennas are repaired as in the routing stages, with every other cell locked, and
    # their nets routed again. A planned clock net takes its repair too, so dont_touch is lifted from
    # the nets for it.
    if {$antennas} {
        set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
        foreach net $held_nets {
            $net setDoNotTouch 0
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach net $held_nets {
            $net setDoNotTouch 1
        }
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $reports/eco_antennas.txt]
        puts "antenna violations after their repair: $antennas"
    }
    global_connect

    set eco_file [open $reports/eco_cells.txt w]
    foreach inst $changed {
        puts $eco_file "[$inst getName] [[$inst getMaster] getName]"
    }
    close $eco_file

    read_parasitics after
    report_state after
}
