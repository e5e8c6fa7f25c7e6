# Release 1.3 on a routed layout (CHANGE_START): the deinterleaver holds the codeword length from each
# lock's first visit. Every existing instance keeps its place and master. The change adds the length
# register, and copies of the gates that bring the FRAME register's length into the block count's
# next state, with the register's bits in place of the live ones.
source flow/common.tcl

set change_dir $::env(CHANGE_DIR)
set reports $change_dir/reports
file mkdir $reports
read_libraries
read_db $::env(CHANGE_START)
set block [ord::get_db_block]
set db [ord::get_db]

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

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# The clock tree's nets and cells are dont_touch, which is lifted for the connection alone.
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set held_inst [$inst isDoNotTouch]
    set held_net [$net isDoNotTouch]
    set old [$iterm getNet]
    set held_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
    }
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
}

proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

proc register_q {register} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$register\$_" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $register: [llength $found] instances"
    }
    return [[[lindex $found 0] findITerm Q] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    return [regexp {__(s?e?df|dl|sdl)} [$master getName]]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return NULL
    }
    return $net
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [signal_net $iterm]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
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

remove_fillers

# -------------------------------------------------------------------------------------------------
# Live length bits and the block count's D pins
set live {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend live [register_q "u_core_regs.codeword_length_div16\\\[$bit\\\]"]
}
set block_count [registers {u_deinterleaver.block_count\\\[*}]
if {[llength $block_count] != 12} {
    error "expected 12 block count registers, found [llength $block_count]"
}
set count_d {}
foreach flop $block_count {
    lappend count_d [$flop findITerm D]
}

# Gates whose every path ends at a block count D pin: the block count's own logic
set own_memo [dict create]
proc own_net {net} {
    set name [$net getName]
    if {[dict exists $::own_memo $name]} {
        return [dict get $::own_memo $name]
    }
    dict set ::own_memo $name 0
    set own [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
        if {!$own} break
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            set own [expr {$iterm in $::count_d}]
        } else {
            foreach output [output_nets $inst] {
                if {![own_net $output]} {
                    set own 0
                }
            }
        }
    }
    dict set ::own_memo $name $own
    return $own
}

set count_cone {}
set stack [lmap iterm $count_d { $iterm getNet }]
set seen [dict create]
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set inst [driver $net]
    if {$inst eq "NULL" || [sequential $inst] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend count_cone $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [signal_net $iterm]
            if {$input ne "NULL"} {
                lappend stack $input
            }
        }
    }
}
set own_gates [dict create]
foreach inst $count_cone {
    set own 1
    foreach output [output_nets $inst] {
        if {![own_net $output]} {
            set own 0
        }
    }
    if {$own} {
        dict set own_gates [$inst getName] 1
    }
}
puts "block count cone: [llength $count_cone] gates, [dict size $own_gates] of them its own"

# Nets that depend on a live length bit
set from_length [dict create]
set stack $live
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $from_length [$net getName]]} continue
    dict set from_length [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} continue
        foreach output [output_nets $inst] {
            lappend stack $output
        }
    }
}

# -------------------------------------------------------------------------------------------------
# Buffers and inverters carry the live bits across the die to the deinterleaver. The new logic
# sits beside the block count, so buffers are passed over and inverters are made again locally.
proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
        return inverter
    }
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal)} $master]} {
        return buffer
    }
    return gate
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [signal_net $iterm]
        }
    }
    return NULL
}

# The net behind a chain of buffers and inverters, and the driver at its head
proc origin {net} {
    while 1 {
        set source [driver $net]
        if {$source eq "NULL" || [sequential $source] || [kind $source] eq "gate"} {
            return [list $net $source]
        }
        set net [input_net $source]
    }
}

set copy_of [dict create]
set inverse_of [dict create]
set copies 0
set copy_cells {}
proc inverted {net} {
    set name [$net getName]
    if {[dict exists $::inverse_of $name]} {
        return [dict get $::inverse_of $name]
    }
    set inverter [cell "eco_length_copy_$::copies" inv_2]
    incr ::copies
    lappend ::copy_cells $inverter
    set output [new_net "eco_length_inverted_$::copies"]
    wire $inverter A $net
    wire $inverter Y $output
    dict set ::inverse_of $name $output
    dict set ::inverse_of [$output getName] $net
    return $output
}

set xs [lmap flop $block_count { lindex [centre $flop] 0 }]
set ys [lmap flop $block_count { lindex [centre $flop] 1 }]
set count_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set count_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

# A start register's net that the new logic reads is taken where its buffer tree ends nearest the
# block count, so that no new wire crosses the die beside the clock trunk. A tap of the wrong
# polarity gets a local inverter.
set taps {}
proc tap {net name} {
    set best $net
    set best_polarity 0
    set source [driver $net]
    lassign [centre $source] x y
    set best_distance [expr {abs($x - $::count_x) + abs($y - $::count_y)}]
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current polarity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential $inst] || [kind $inst] eq "gate"} continue
            set output [lindex [output_nets $inst] 0]
            if {$output eq ""} continue
            set next_polarity [expr {$polarity ^ ([kind $inst] eq "inverter")}]
            lassign [centre $inst] x y
            set distance [expr {abs($x - $::count_x) + abs($y - $::count_y)}]
            if {$distance < $best_distance} {
                set best $output
                set best_polarity $next_polarity
                set best_distance $distance
            }
            lappend queue [list $output $next_polarity]
        }
    }
    lappend ::taps "$name [$best getName] polarity $best_polarity [expr {$best_distance / 1000.0}] um"
    if {$best_polarity} {
        return [inverted $best]
    }
    return $best
}

# Length register: loaded at a lock's first visit, when the aligner's valid and start are both high
set restart [new_net eco_length_restart]
set restart_gate [cell eco_length_restart_and and2_1]
wire $restart_gate A [tap [register_q u_aligner.align_valid] valid]
wire $restart_gate B [tap [register_q u_aligner.align_start] start]
wire $restart_gate X $restart

set held {}
set new_flops {}
set length_cells {}
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [cell "u_deinterleaver.visit_length\\\[$bit\\\]\$_DFFE_PP_" sdfxtp_1]
    set q [new_net "u_deinterleaver.visit_length\\\[$bit\\\]"]
    set next [new_net "eco_length_next\\\[$bit\\\]"]
    set load [cell "eco_length_load_$bit" mux2_1]
    wire $load A0 $q
    wire $load A1 [tap [lindex $live $bit] $bit]
    wire $load S $restart
    wire $load X $next
    wire $flop D $next
    wire $flop Q $q
    lappend held $q
    lappend new_flops $flop
    lappend length_cells $load
}

# Copies of the shared gates that carry the length into the block count's own logic. A copy reads
# the register's bits where the original reads the live ones, and its other inputs from the same
# nets.
proc copied {net} {
    set name [$net getName]
    if {[dict exists $::copy_of $name]} {
        return [dict get $::copy_of $name]
    }
    set bit [lsearch -exact $::live $net]
    if {$bit >= 0} {
        return [lindex $::held $bit]
    }
    set original [driver $net]
    if {$original eq "NULL" || [sequential $original]} {
        error "[$net getName] depends on the length but has no gate to copy"
    }
    switch [kind $original] {
        buffer {
            set result [copied [input_net $original]]
            dict set ::copy_of $name $result
            return $result
        }
        inverter {
            set result [inverted [copied [input_net $original]]]
            dict set ::copy_of $name $result
            return $result
        }
    }
    set copy [cell "eco_length_copy_$::copies" [string range [[$original getMaster] getName] 17 end]]
    incr ::copies
    lappend ::copy_cells $copy
    foreach iterm [$original getITerms] {
        set pin [[$iterm getMTerm] getName]
        set source [signal_net $iterm]
        if {$source eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output [new_net "eco_length_copy_${pin}_$::copies"]
            wire $copy $pin $output
            dict set ::copy_of [$source getName] $output
        }
    }
    foreach iterm [$original getITerms] {
        set pin [[$iterm getMTerm] getName]
        set source [signal_net $iterm]
        if {$source eq "NULL" || ![$iterm isInputSignal]} continue
        if {[dict exists $::from_length [$source getName]]} {
            wire $copy $pin [copied $source]
        } else {
            wire $copy $pin $source
        }
    }
    return [dict get $::copy_of $name]
}

# Rewire every input of the block count's own gates, and every block count D pin, that reads a
# length net from outside those gates. The own buffers and inverters on such nets are passed over
# and left without loads.
set rewired {}
set sinks $count_d
foreach inst $count_cone {
    if {![dict exists $own_gates [$inst getName]] || [kind $inst] ne "gate"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    set net [signal_net $iterm]
    if {$net eq "NULL" || ![dict exists $from_length [$net getName]]} continue
    set head [lindex [origin $net] 1]
    if {$head ne "NULL" && [dict exists $own_gates [$head getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    wire $inst $pin [copied $net]
    lappend rewired "[$inst getName]/$pin [$net getName]"
}
if {![llength $rewired]} {
    error "no input of the block count's logic reads the length"
}
puts "inputs rewired: [llength $rewired], cells copied or made: $copies"

# -------------------------------------------------------------------------------------------------
# Placement: the new cells start beside the block count registers, then every other instance is
# locked while they are legalized.
foreach inst [concat [list $restart_gate] $new_flops $length_cells $copy_cells] {
    $inst setLocation $count_x $count_y
    $inst setPlacementStatus PLACED
}

# The copies move to the mean place of the other pins on their nets, a few times over, since the
# originals they stand for may lie anywhere between the FRAME register and the block count.
foreach pass {1 2 3 4 5 6} {
    foreach inst $copy_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "NULL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
                lassign [centre $owner] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set box [$inst getBBox]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - ([$box yMax] - [$box yMin]) / 2}]
        $inst setLocation $x $y
    }
}
foreach inst $added {
    supply $inst
}

set statuses [dict create]
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# -------------------------------------------------------------------------------------------------
# Clocks and scan. Each new flop takes the leaf clock net and scan enable of its nearest chain member
# on a leaf that CHANGE_LEAVES matches, at most two new flops a leaf, and the new flops join the core_clk
# chain whose link passes nearest, in their placed order. A CHANGE_CHAIN_FROM list (rev A's) gives
# the chain and order instead, so that both revisions keep the same chains.
set chain_file [open $::env(CHANGE_CHAINS)]
set chains [dict create]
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

set chained [dict create]
dict for {number chain} $chains {
    foreach name [dict get $chain members] {
        dict set chained $name 1
    }
}

# Spare flops have their scan enable tied off, so only chain members lend theirs.
set leaf_flops {}
foreach inst [$block getInsts] {
    if {$inst in $added || ![sequential $inst] || ![dict exists $chained [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {![string match $::env(CHANGE_LEAVES) [[$clock getNet] getName]]} continue
    lappend leaf_flops $inst
}
set leaf_use [dict create]
foreach flop $new_flops {
    lassign [centre $flop] x y
    set best {}
    foreach other $leaf_flops {
        set leaf [[$other findITerm CLK] getNet]
        if {[dict exists $leaf_use [$leaf getName]] && [dict get $leaf_use [$leaf getName]] >= 2} continue
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    dict incr leaf_use [$leaf getName]
    wire $flop CLK $leaf
    wire $flop SCE [[$best findITerm SCE] getNet]
}

proc member {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no chain member $name in the layout"
    }
    return $inst
}

set new_names [lmap flop $new_flops { $flop getName }]
if {[info exists ::env(CHANGE_CHAIN_FROM)] && $::env(CHANGE_CHAIN_FROM) ne ""} {
    set target_file [open $::env(CHANGE_CHAIN_FROM)]
    set target [read $target_file]
    close $target_file
    set found 0
    set order {}
    foreach line [split $target \n] {
        if {[regexp {^chain (\d+) } $line -> number]} {
            set current $number
            set previous {}
        } elseif {[string trim $line] ne ""} {
            set name [string trim $line]
            if {$name in $new_names} {
                if {![llength $order]} {
                    set chain_number $current
                    set before_name $previous
                }
                lappend order [member $name]
                incr found
            }
            set previous $name
        }
    }
    if {$found != [llength $new_flops]} {
        error "the chain list of CHANGE_CHAIN_FROM holds $found of the [llength $new_flops] new flops"
    }
    set members [dict get $chains $chain_number members]
    set position [lsearch -exact $members $before_name]
    if {$position < 0} {
        error "$before_name is not in chain $chain_number"
    }
} else {
    set xs [lmap flop $new_flops { lindex [centre $flop] 0 }]
    set ys [lmap flop $new_flops { lindex [centre $flop] 1 }]
    set sx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best_cost {}
    dict for {number chain} $chains {
        if {[lindex [dict get $chain header] 0] ne "core_clk"} continue
        set members [dict get $chain members]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [centre [member [lindex $members $index]]] bx by
            lassign [centre [member [lindex $members [expr {$index + 1}]]]] ax ay
            set cost [expr {abs($bx - $sx) + abs($by - $sy) + abs($ax - $sx) + abs($ay - $sy) - abs($ax - $bx) - abs($ay - $by)}]
            if {$best_cost eq {} || $cost < $best_cost} {
                set best_cost $cost
                set best [list $number $index]
            }
        }
    }
    lassign $best chain_number position
    set members [dict get $chains $chain_number members]
    set order {}
    set left $new_flops
    set from [member [lindex $members $position]]
    while {[llength $left]} {
        set next {}
        lassign [centre $from] fx fy
        foreach flop $left {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$next eq {} || $distance < $next_distance} {
                set next $flop
                set next_distance $distance
            }
        }
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set from $next
    }
}
set before [member [lindex $members $position]]
set after [member [lindex $members [expr {$position + 1}]]]
set scan_data [[$after findITerm SCD] getNet]
foreach flop $order {
    wire $flop SCD $scan_data
    set scan_data [[$flop findITerm Q] getNet]
}
wire $after SCD $scan_data
puts "new flops join chain $chain_number after [$before getName]"

set members [linsert $members [expr {$position + 1}] {*}[lmap flop $order { $flop getName }]]
dict set chains $chain_number members $members
set chain_file [open $change_dir/scan_chains.txt w]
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
set report [open $reports/1_change.txt w]
puts $report "cells_added [llength $added]"
puts $report "new_flops [llength $new_flops]"
puts $report "gates_copied $copies"
puts $report "inputs_rewired [llength $rewired]"
foreach line $rewired {
    puts $report "  $line"
}
foreach line $taps {
    puts $report "tap $line"
}
puts $report "chain $chain_number after [$before getName]"
dict for {leaf count} $leaf_use {
    puts $report "leaf $leaf $count"
}
close $report

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Repeaters on any new net that is still too long. Every start net and instance is held while the
# repair runs, so that only the change's nets are buffered.
set start_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        lappend start_nets $net
    }
}
set start_nets [lmap net $start_nets {
    if {[string match eco_* [$net getName]] || [string match {u_deinterleaver.visit_length*} [$net getName]]} continue
    set net
}]
set start_insts {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst isDoNotTouch]} continue
    lappend start_insts $inst
}
foreach net $start_nets {
    $net setDoNotTouch 1
}
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
set before_repair [llength [$block getInsts]]
repair_design
foreach net $start_nets {
    $net setDoNotTouch 0
}
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
puts "repeaters added: [expr {[llength [$block getInsts]] - $before_repair}]"

# The repeaters are legalized with every other instance locked.
set placed_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed_insts $inst
    } elseif {$inst in $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed_insts $inst
    }
}
detailed_placement
foreach inst $placed_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]] && $inst ni $added} {
        supply $inst
    }
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_nets -quiet eco_length_*] -format end -group_path_count 5
report_checks -path_delay max -to [get_pins -quiet -of_objects [get_cells u_deinterleaver.block_count*] -filter "name == D"]
write_db $change_dir/1_change.odb
