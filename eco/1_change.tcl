# Release 1.1 on release 1.0's routed layout: MARKER_SCORE, ID version 0x02 and spare cells.
# Every 1.0 instance keeps its place. The new logic is added in front of the D pins that change, so
# no 1.0 cell is removed, and the new cells are placed into free sites beside their loads.
source flow/common.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
read_libraries
read_db $flow_dir/14_finish.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set added {}

proc cell {name master_name} {
    set master [$::db findMaster sky130_fd_sc_hd__$master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    lappend ::added $inst
    return $inst
}

proc old_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the 1.0 layout"
    }
    return $inst
}

# Net on a pin of a 1.0 instance
proc pin_net {name pin} {
    set net [[[old_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# New nets of the patch are named apart from its cells, which the netlist reader needs.
proc new_net {name} {
    regsub {^eco_} $name eco_net_ name
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# Q net of a 1.0 register, found by the register's name
proc register_q {register} {
    set matches {}
    foreach inst [$::block getInsts] {
        if {[string first "$register\$_" [$inst getName]] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "register $register: [llength $matches] instances"
    }
    return [[[lindex $matches 0] findITerm Q] getNet]
}

proc register_inst {register} {
    foreach inst [$::block getInsts] {
        if {[string first "$register\$_" [$inst getName]] == 0} {
            return $inst
        }
    }
    error "no register $register"
}

# A 1.0 net that the patch reads is tapped by a buffer beside its driver, so that the new loads and
# their wire hang on the buffer and the 1.0 net gains one pin.
proc tap {net name {master buf_2}} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {}} {
        error "[$net getName] has no driving cell"
    }
    set buffer [cell eco_tap_$name $master]
    set tapped [new_net eco_tap_$name]
    wire $buffer A $net
    wire $buffer X $tapped
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $tapped
}

# Supplies
set power [$block findNet vccd1]
set ground [$block findNet vssd1]
proc supply {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {VPWR VPB}} {
            $iterm connect $::power
        } elseif {$pin in {VGND VNB}} {
            $iterm connect $::ground
        }
    }
}

# Fill goes, so that new cells find free sites; the finishing stage fills again.
remove_fillers

# -------------------------------------------------------------------------------------------------
# Decision score, registered with the lock machine's events
set core_reset [tap [pin_net [[register_inst {u_lock_fsm.event_marker_hit}] getName] RESET_B] lock_reset buf_8]
set event_hit [tap [register_q {u_lock_fsm.event_marker_hit}] event_marker_hit]
set event_missed [tap [register_q {u_lock_fsm.event_marker_missed}] event_marker_missed]
set restart [tap [register_q {u_core_regs.restart}] restart]

set new_flops {}
set event_score {}
for {set bit 0} {$bit < 9} {incr bit} {
    set flop [cell "u_lock_fsm.event_score\\\[$bit\\\]\$_DFF_PP0_" sdfrtp_2]
    set q [new_net "u_lock_fsm.event_score\\\[$bit\\\]"]
    wire $flop D [register_q "u_peak_select.probe_score\\\[$bit\\\]"]
    wire $flop RESET_B $core_reset
    wire $flop Q $q
    lappend event_score $q
    lappend new_flops $flop
}

# MARKER_SCORE: a restart clears it, else a counted decision loads it
set decision [new_net eco_marker_decision]
set gate [cell eco_marker_decision_or or2_4]
wire $gate A $event_hit
wire $gate B $event_missed
wire $gate X $decision

set regs_reset [tap [pin_net [[register_inst {u_core_regs.marker_count\[0\]}] getName] RESET_B] regs_reset buf_8]
proc score_bit {register load_net} {
    set flop [cell "u_core_regs.$register\$_DFFE_PP0P_" sdfrtp_2]
    set q [new_net "u_core_regs.$register"]
    set held [new_net "eco_${register}_held"]
    set next [new_net "eco_${register}_next"]
    set label [string map {\\ "" [ _ ] ""} $register]
    set mux [cell eco_${label}_load mux2_1]
    wire $mux A0 $q
    wire $mux A1 $load_net
    wire $mux S $::decision
    wire $mux X $held
    set clear [cell eco_${label}_clear and2b_2]
    wire $clear A_N $::restart
    wire $clear B $held
    wire $clear X $next
    wire $flop D $next
    wire $flop RESET_B $::regs_reset
    wire $flop Q $q
    lappend ::new_flops $flop
    return $q
}

set marker_score {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend marker_score [score_bit "marker_score\\\[$bit\\\]" [lindex $event_score $bit]]
}
set marker_hit [score_bit marker_score_hit $event_hit]
set one [new_net eco_marker_valid_one]
set valid_tie [cell eco_marker_valid_tie conb_1]
wire $valid_tie HI $one
set marker_valid [score_bit marker_score_valid $one]

# -------------------------------------------------------------------------------------------------
# Read path: index 0x013 reads MARKER_SCORE and index 0 the new version, added in front of the
# read data flops' D pins. The 1.0 read mux stays and drives the old D nets.
set index {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend index [tap [register_q "u_axi_regs.read_index\\\[$bit\\\]"] read_index_$bit]
}
proc gate {name master pins} {
    set inst [cell $name $master]
    foreach {pin net} $pins {
        wire $inst $pin $net
    }
    return $inst
}
# Or gates, whose output stage drives the select nets' wire, rather than four-high nor stacks
set high_any [new_net eco_index_high_any]
set middle_any [new_net eco_index_middle_any]
set upper_any [new_net eco_index_upper_any]
set low_ones [new_net eco_index_low_ones]
set low_any [new_net eco_index_low_any]
set select_score [new_net eco_select_marker_score]
set select_id [new_net eco_select_id]
gate eco_index_high or4_2 [list A [lindex $index 5] B [lindex $index 6] C [lindex $index 7] D [lindex $index 8] X $high_any]
gate eco_index_middle or3_2 [list A [lindex $index 9] B [lindex $index 2] C [lindex $index 3] X $middle_any]
gate eco_index_upper or2_2 [list A $high_any B $middle_any X $upper_any]
gate eco_index_ones and3_2 [list A [lindex $index 0] B [lindex $index 1] C [lindex $index 4] X $low_ones]
gate eco_index_low or3_2 [list A [lindex $index 0] B [lindex $index 1] C [lindex $index 4] X $low_any]
gate eco_select_score and2b_4 [list A_N $upper_any B $low_ones X $select_score]
gate eco_select_id nor2_4 [list A $upper_any B $low_any Y $select_id]

proc rdata_flop {bit} {
    return [register_inst "u_axi_regs.s_axi_rdata\\\[$bit\\\]"]
}

# Each patch gate stands beside the 1.0 gate that drove the read data flop's D pin, so that this
# gate's load stays short and the patch gate drives the wire to the flop.
set beside_flops {}
proc beside {inst flop old} {
    set driver {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {}} {
        set driver $flop
    }
    set box [$driver getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend ::beside_flops $inst
}

# Bits 2 to 8, 16 and 31 OR in the score, hit and valid bits
set fields {}
for {set bit 2} {$bit < 9} {incr bit} {
    lappend fields $bit [lindex $marker_score $bit]
}
lappend fields 16 $marker_hit 31 $marker_valid
foreach {bit field} $fields {
    set flop [rdata_flop $bit]
    set old [[$flop findITerm D] getNet]
    set patched [new_net eco_rdata_${bit}_d]
    beside [gate eco_rdata_$bit a21o_2 [list A1 $select_score A2 $field B1 $old X $patched]] $flop $old
    wire $flop D $patched
}

# Bit 1: version bit set, and score bit 1
set flop [rdata_flop 1]
set old [[$flop findITerm D] getNet]
set patched [new_net eco_rdata_1_d]
beside [gate eco_rdata_1 a211o_2 [list A1 $select_score A2 [lindex $marker_score 1] B1 $old C1 $select_id X $patched]] $flop $old
wire $flop D $patched

# Bit 0: version bit cleared, and score bit 0
set flop [rdata_flop 0]
set old [[$flop findITerm D] getNet]
set kept [new_net eco_rdata_0_kept]
set patched [new_net eco_rdata_0_d]
beside [gate eco_rdata_0_version and2b_2 [list A_N $select_id B $old X $kept]] $flop $old
beside [gate eco_rdata_0 a21o_2 [list A1 $select_score A2 [lindex $marker_score 0] B1 $kept X $patched]] $flop $old
wire $flop D $patched

set functional_cells [llength $added]
puts "functional cells added: $functional_cells ([llength $new_flops] flops)"

# -------------------------------------------------------------------------------------------------
# Placement of the new logic: each cell moves to the mean place of the cells on its data nets, a
# few times over, and is then legalized with every 1.0 instance locked.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names [lmap inst $added { $inst getName }]
foreach pass {1 2 3 4 5 6} {
    foreach inst $added {
        if {[string match eco_tap_* [$inst getName]] || $inst in $beside_flops} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                set placed [expr {[$owner getPlacementStatus] ne "NONE"}]
                if {!$placed} continue
                lassign [centre $owner] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] found no place"
    }
}

# -------------------------------------------------------------------------------------------------
# Spare cells for later metal-only changes: clusters of two flops of the design's own type and a
# gate of each common kind, every input tied low by the cluster's own tie cell, placed where
# changes are likely. The integration notes list them.
set spare_kinds {
    flop_0 sdfxtp_1 flop_1 sdfxtp_1 nand nand2_1 nor nor2_1 and_or a21oi_1 or_and o21ai_0
    mux mux2_1 xor xor2_1 inverter_0 inv_1 inverter_1 inv_1 buffer buf_1
}

# Each place is the mean of the named registers; three clusters stand around it.
proc mean_place {patterns} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} {
        error "no instance matches $patterns"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]]
}
set spare_places [dict create \
    registers [mean_place {u_core_regs.* u_axi_regs.*}] \
    lock [mean_place {u_lock_fsm.*}] \
    deinterleaver_control [mean_place {u_deinterleaver.branch_count* u_deinterleaver.round_count* u_deinterleaver.block_count* u_deinterleaver.b_read_address* u_deinterleaver.b_write_address*}] \
    output [mean_place {u_deinterleaver.dec_*}]]
set spare_offsets [list [list 0 0] [list [expr {-30 * $micron}] [expr {-20 * $micron}]] [list [expr {30 * $micron}] [expr {20 * $micron}]]]

set spare_list [open $eco_dir/spare_cells.txt w]
set spare_count 0
set spares {}
dict for {place where} $spare_places {
    lassign $where x y members
    puts "spare place $place: ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) from $members instances"
    foreach offset $spare_offsets index {0 1 2} {
        set cluster spare_${place}_$index
        set tie [cell ${cluster}_tie conb_1]
        set low [new_net ${cluster}_low]
        wire $tie LO $low
        set members [list $tie]
        foreach {kind master} $spare_kinds {
            set inst [cell ${cluster}_$kind $master]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect $low
            }
            lappend members $inst
        }
        foreach inst $members {
            $inst setLocation [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            puts $spare_list "$cluster [$inst getName] [[$inst getMaster] getName]"
            incr spare_count
        }
    }
}
close $spare_list
puts "spare cells: $spare_count"

foreach inst $added {
    supply $inst
}
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Legalize the new cells alone
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}

# The taps and the read data patch are legalized while the other new cells are still unplaced,
# so that the free sites next to the 1.0 cells they load go to them; the rest follow. In one pass
# the legalizer moved 59 cells more than 12 rows, a marker_score flop 219 um, against 8 and 66 um.
set first {}
foreach inst $added {
    if {[string match eco_tap_* [$inst getName]] || $inst in $beside_flops} {
        lappend first $inst
    } else {
        $inst setPlacementStatus NONE
    }
}
detailed_placement
foreach inst $added {
    if {$inst in $first} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $first {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# -------------------------------------------------------------------------------------------------
# Clocks and scan. Each new flop takes the core_clk leaf net of its nearest 1.0 flop (never a clock
# gate's, whose clock net lies higher in the tree), and the new flops join the core_clk chain whose
# link passes nearest, in their placed order.
set core_flops {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match {clknet_leaf_*_core_clk} [[$clock getNet] getName]]} continue
    if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
    lappend core_flops $inst
}
proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    foreach other $candidates {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
foreach flop $new_flops {
    set neighbour [nearest $flop $core_flops]
    wire $flop CLK [[$neighbour findITerm CLK] getNet]
    wire $flop SCE [[$neighbour findITerm SCE] getNet]
}

# Spare flops are clocked like their neighbours, so that a later change needs no clock wire and
# every register stays timed; their data and scan inputs stay tied.
foreach inst $spares {
    if {![string match *flop* [$inst getName]]} continue
    set neighbour [nearest $inst $core_flops]
    $inst setDoNotTouch 0
    wire $inst CLK [[$neighbour findITerm CLK] getNet]
    $inst setDoNotTouch 1
}

# Chain list of 1.0, and the cheapest link to open
set chain_file [open $flow_dir/scan_chains.txt]
set chains {}
set current {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> number clock length in out]} {
        set current $number
        dict set chains $number header [list $clock $in $out]
        dict set chains $number members {}
    } elseif {[string trim $line] ne ""} {
        dict with chains $current {
            lappend members [string trim $line]
        }
    }
}
close $chain_file

set xs [lmap flop $new_flops { lindex [centre $flop] 0 }]
set ys [lmap flop $new_flops { lindex [centre $flop] 1 }]
set sx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set sy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best_cost {}
dict for {number chain} $chains {
    if {[lindex [dict get $chain header] 0] ne "core_clk"} continue
    set members [dict get $chain members]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set before [old_inst [lindex $members $position]]
        set after [old_inst [lindex $members [expr {$position + 1}]]]
        lassign [centre $before] bx by
        lassign [centre $after] ax ay
        set cost [expr {abs($bx - $sx) + abs($by - $sy) + abs($ax - $sx) + abs($ay - $sy) - abs($ax - $bx) - abs($ay - $by)}]
        if {$best_cost eq {} || $cost < $best_cost} {
            set best_cost $cost
            set best [list $number $position]
        }
    }
}
lassign $best chain_number position
set members [dict get $chains $chain_number members]
set before [old_inst [lindex $members $position]]
set after [old_inst [lindex $members [expr {$position + 1}]]]

# New flops in nearest-neighbour order from the link's first flop
set order {}
set left $new_flops
set from $before
while {[llength $left]} {
    set next [nearest $from $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set from $next
}
set scan_data [[$after findITerm SCD] getNet]
foreach flop $order {
    wire $flop SCD $scan_data
    set scan_data [[$flop findITerm Q] getNet]
}
wire $after SCD $scan_data
puts "new flops join chain $chain_number after [$before getName]"

set members [linsert $members [expr {$position + 1}] {*}[lmap flop $order { $flop getName }]]
dict set chains $chain_number members $members
set chain_file [open $eco_dir/scan_chains.txt w]
dict for {number chain} $chains {
    lassign [dict get $chain header] clock in out
    set members [dict get $chain members]
    puts $chain_file "chain $number $clock [llength $members] $in $out"
    foreach member $members {
        puts $chain_file "  $member"
    }
}
close $chain_file

# -------------------------------------------------------------------------------------------------
# New instances are marked, so that later stages and the figures can tell them from 1.0's.
foreach inst $added {
    odb::dbBoolProperty_create $inst eco_1_1 1
}
set report [open $eco_dir/reports/1_change.txt w]
puts $report "cells_added [llength $added]"
puts $report "functional_cells [expr {$functional_cells - 0}]"
puts $report "new_flops [llength $new_flops]"
puts $report "spare_cells $spare_count"
puts $report "chain $chain_number after [$before getName]"
close $report

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -through [get_nets -quiet eco_*] -format end -group_path_count 5
write_db $eco_dir/1_change.odb
