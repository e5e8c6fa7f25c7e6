# Clock trees built to a plan, release 2.3: release 2.2's plan (flow/11_clock_plan.tcl), with leaves
# clustered by place inside each register group, branch and group buffers above them and pads that
# even out the groups, on a trunk of shorter nets, and a shared delay at each root whose cells are
# given, set on the routed layout's extracted wires.
source flow/common.tcl
read_corner_libraries
read_db $::env(TREE_START_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_prefix sky130_fd_sc_hd__

# Plan settings: the cell of each level and the load, pins and estimated wire, that one may drive
set leaf_cell $cell_prefix$::env(TREE_LEAF_CELL)
set leaf_load $::env(TREE_LEAF_LOAD)
set branch_cell $cell_prefix$::env(TREE_BRANCH_CELL)
set branch_load $::env(TREE_BRANCH_LOAD)
set node_cell ${cell_prefix}clkbuf_16
set node_load $::env(TREE_NODE_LOAD)
set pad_cell $cell_prefix$::env(TREE_PAD_CELL)
set wire_cap $::env(TREE_WIRE_CAP)
set leaf_slew $::env(TREE_LEAF_SLEW)
set strip_branch_load $::env(TREE_STRIP_BRANCH_LOAD)

# Register groups of core_clk, found by instance name. A sink belongs to the first group that
# matches it, and every sink must match one.
set core_groups {
    datapath      {u_window.* u_correlator.*}
    detection     {u_peak_select.* u_lock_fsm.* spare_lock_*}
    aligner       {u_aligner.*}
    registers     {u_core_regs.* u_core_reset_sync.* core_reset_delay* spare_registers_*}
    deinterleaver {u_deinterleaver.* spare_deinterleaver_* spare_output_*}
}
set strip_groups {deinterleaver}
set axi_groups {
    axi_registers {u_axi_regs.* u_axi_reset_sync.*}
}

# Geometry helpers, in microns
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc extent {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Estimated load of a cluster in fF: its pins and a Steiner wire of about 0.35 sqrt(n) half perimeters
proc cluster_load {points pin_cap} {
    lassign [extent $points] width height
    set count [llength $points]
    expr {$count * $pin_cap + ($width + $height) * max(1.0, 0.35 * sqrt($count)) * $::wire_cap}
}

# Clusters of at most limit points and load, cut at the count's proportion along the longer side,
# so that the clusters of one level come out nearly equal
proc partition {points limit load pin_cap} {
    set count [llength $points]
    set parts [expr {max(($count + $limit - 1) / $limit, int(ceil([cluster_load $points $pin_cap] / $load)))}]
    set parts [expr {min($parts, $count)}]
    if {$parts < 2} {
        return [list $points]
    }
    lassign [extent $points] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $limit $load $pin_cap] \
           [partition [lrange $sorted $cut end] $limit $load $pin_cap]
}

# A clock buffer at the median of its loads, driving them on a net of its own. Points are
# {iterm x y}; the buffer's input comes back as one.
proc drive {cell name points {place median}} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    if {$place eq "median"} {
        set x [median $xs]
        set y [median $ys]
    } else {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    }
    set master [[ord::get_db] findMaster $cell]
    set instance [odb::dbInst_create $::block $master $name]
    $instance setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $instance setPlacementStatus PLACED
    # Nets are named apart from their drivers, since a netlist reader may keep one name space.
    set net [odb::dbNet_create $::block [regsub {^clk_} $name clknet_]]
    $net setSigType CLOCK
    foreach point $points {
        foreach iterm [lindex $point 0] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$instance findITerm X] connect $net
    lappend ::tree_cells $name
    list [$instance findITerm A] $x $y
}

# A clock buffer at a given place
proc drive_at {cell name points x y} {
    set input [drive $cell $name $points]
    [[lindex $input 0] getInst] setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    list [lindex $input 0] $x $y
}

# One level of the tree over the points, returns the new buffers' inputs. Leaves sit at the median
# of their sinks for the least wire, buffers above at the middle of their loads for even arrivals.
proc build_level {points cell limit load pin_cap prefix place} {
    set inputs {}
    set index 0
    set clusters [partition $points $limit $load $pin_cap]
    if {[llength $clusters] == [llength $points] && [llength $points] > 1} {
        set clusters [list $points]
    }
    foreach cluster $clusters {
        lappend inputs [drive $cell ${prefix}_$index $cluster $place]
        incr index
    }
    return $inputs
}

# Sinks of a clock net: register clock pins and clock gates on it
proc sinks_of {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [list $iterm {*}[location $iterm]]
    }
    return $points
}

proc is_gate {iterm} {
    string match *sdlclkp* [[[$iterm getInst] getMaster] getName]
}

proc group_of {name groups} {
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Leaves under each clock gate whose flops are more than one leaf's worth. A bank gate's two SRAM
# clock pins, one of them across the lower macro, get a buffer of their own at the upper pin, which
# takes the time of the leaf under the capture gate beside it.
proc build_gated_leaves {gate_iterm} {
    set instance [$gate_iterm getInst]
    set gated [[$instance findITerm GCLK] getNet]
    set flops {}
    set macros {}
    foreach point [sinks_of $gated] {
        if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
            lappend macros $point
        } else {
            lappend flops $point
        }
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$instance getName] _]
    lappend ::held_nets [$gated getName]
    if {[llength $macros]} {
        set upper [lindex [lsort -real -index 2 $macros] end]
        set x [expr {[lindex $upper 1] + 10.0}]
        set y [expr {[lindex $upper 2] - 10.0}]
        set buffer [drive_at $::node_cell clk_sram_$name $macros $x $y]
        [lindex $buffer 0] connect $gated
    }
    if {![llength $flops] || [cluster_load $flops 1.8] <= $::leaf_load} return
    set level [build_level $flops $::leaf_cell 64 $::leaf_load 1.8 clk_leaf_$name median]
    # A gate whose leaves are more than a branch's load gets a branch of its own: the gate is a weak
    # driver, and its subtree hangs high enough to take the stage.
    if {[llength $level] > 1 && [cluster_load $level 2.1] > $::branch_load} {
        set level [build_level $level $::node_cell 8 $::node_load 4.0 clk_branch_$name middle]
    }
    foreach input $level {
        [lindex $input 0] connect $gated
    }
}

# Tree of one clock: group by group, leaves, branches and nodes up to the group's top, one node in
# the arm and two in the strip, where the trunk's repeater drives them. A clock gate and its leaves
# take about the time of a branch and a leaf. The strip's gates therefore hang on its top nodes
# beside the branches, and the other groups' gates on the root above the group roots, from where
# pads bring them level. Returns the groups' top levels and the gates for the root.
proc build_groups {clock groups} {
    set port_net [[$::block findBTerm $clock] getNet]
    set members {}
    set gates {}
    foreach point [sinks_of $port_net] {
        set iterm [lindex $point 0]
        set name [[$iterm getInst] getName]
        set group [group_of $name $groups]
        if {$group eq ""} {
            error "$clock sink $name is in no register group"
        }
        if {[is_gate $iterm]} {
            dict lappend gates $group $point
        } else {
            dict lappend members $group $point
        }
    }

    set roots {}
    set root_gates {}
    foreach {group patterns} $groups {
        if {![dict exists $members $group]} continue
        set gate_points [expr {[dict exists $gates $group] ? [gate_loads [dict get $gates $group]] : {}}]
        set strip [expr {$group in $::strip_groups}]
        set level [build_level [dict get $members $group] $::leaf_cell 64 $::leaf_load 1.8 clk_leaf_$group median]
        lassign [expr {$strip ? [list $::node_cell $::strip_branch_load] : [list $::branch_cell $::branch_load]}] cell load
        set level [build_level $level $cell 64 $load 2.1 clk_branch_$group middle]
        if {$strip} {
            set level [concat $level $gate_points]
        } else {
            set root_gates [concat $root_gates $gate_points]
        }
        set depth 3
        while {[llength $level] > ($strip ? 2 : 1)} {
            set level [build_level $level $::node_cell 8 $::node_load 4.0 clk_node${depth}_$group middle]
            incr depth
        }
        lappend roots $group $level
    }
    list $roots $root_gates
}

# The clock gates of a group with their leaves built, as loads for the level above. Each bank's own
# gate and its read capture's gate go side by side and stay one load, on one clock buffer, so that the
# capture clock cannot drift from the bank's.
proc gate_loads {gate_points} {
    set loads {}
    set banks {}
    foreach point $gate_points {
        set iterm [lindex $point 0]
        set name [[$iterm getInst] getName]
        build_gated_leaves $iterm
        if {[regexp $::env(MACRO_BANK_PATTERN) $name -> bank]} {
            dict lappend banks $bank $point
        } else {
            lappend loads $point
        }
    }
    dict for {bank pair} $banks {
        if {[llength $pair] != 2} {
            error "bank $bank has [llength $pair] clock gates, not two"
        }
        # Both gates go to the capture flops' median, so that the SRAMs' clock, which runs on from
        # there, comes a little after the capture's.
        set capture [lindex [lmap point $pair {
            expr {[string match *capture* [[[lindex $point 0] getInst] getName]] ? $point : [continue]}
        }] 0]
        set gated [[[[lindex $capture 0] getInst] findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach flop [sinks_of $gated] {
            lappend xs [lindex $flop 1]
            lappend ys [lindex $flop 2]
        }
        set x [median $xs]
        set y [median $ys]
        set offset 0
        foreach point $pair {
            set gate [[lindex $point 0] getInst]
            $gate setLocation [expr {int(($x + $offset) * $::dbu)}] [expr {int($y * $::dbu)}]
            incr offset 12
        }
        lappend loads [list [lmap point $pair { lindex $point 0 }] [expr {$x + 6}] $y]
    }
    return $loads
}

set tree_cells {}
set held_nets {}
lassign [build_groups core_clk $core_groups] core_roots core_gates
lassign [build_groups axi_clk $axi_groups] axi_roots axi_gates

# Trunk of core_clk. One root buffer beside the pin drives the trunk through the arm's south-east
# corner to the north margin above the shared channel, the only way down between the SRAMs, and a tap
# in the corner that drives the arm's group roots. TREE_TRUNK_PLAN chooses how:
#   direct: 2.2's trunk, the root driving the tap and a repeater at the channel's top, which drives the
#     strip's two top nodes (nets of 1,567 and 2,003 um in 2.2);
#   repeated: shorter nets, the root driving a repeater in the corner, which drives the tap and a
#     repeater at the channel's top, which drives one at the channel's foot for the strip's nodes;
#   split: the root driving two feeds beside it on a short net, one for the tap and one for the
#     channel's repeater, so that the pads that even the arm out with the strip see a fast edge.
# The part of the tree that every flop shares runs from the pin to the first of them that branches.
set upper_top [expr {$notch_y - $margin_y - 10.0}]
set channel_x [expr {[lindex $column_x 2] - $channel_width(shared) / 2.0}]
set strip_y [expr {$upper_row_y - 12.0}]
set arm_roots {}
set strip_nodes {}
foreach {group level} $core_roots {
    if {$group in $strip_groups} {
        set strip_nodes [concat $strip_nodes $level]
    } else {
        lappend arm_roots $group [lindex $level 0]
    }
}
set trunk_plan $::env(TREE_TRUNK_PLAN)
set arm [drive_at $node_cell clk_trunk_arm [concat [lmap {group root} $arm_roots { set root }] $core_gates] \
    [expr {$notch_x - 15.0}] [expr {$notch_y + 10.0}]]
if {$trunk_plan eq "direct"} {
    set channel [drive_at $node_cell clk_trunk_strip $strip_nodes $channel_x $upper_top]
    set root_loads [list $channel $arm]
    set trunk_nets {clk_root_core_clk clk_trunk_strip clk_trunk_arm}
} elseif {$trunk_plan eq "repeated"} {
    set strip [drive_at $node_cell clk_trunk_strip $strip_nodes $channel_x $strip_y]
    set channel [drive_at $node_cell clk_trunk_channel [list $strip] $channel_x $upper_top]
    set root_loads [list [drive_at $node_cell clk_trunk_corner [list $channel $arm] [expr {$notch_x - 15.0}] \
        [expr {$notch_y + 25.0}]]]
    set trunk_nets {clk_root_core_clk clk_trunk_corner clk_trunk_channel clk_trunk_strip clk_trunk_arm}
} elseif {$trunk_plan eq "split"} {
    lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
    set feed_x [expr {$pin_x / double($dbu)}]
    set feed_y [expr {$pin_y / double($dbu) - 20.0}]
    set channel [drive_at $node_cell clk_trunk_strip $strip_nodes $channel_x $upper_top]
    set root_loads [list [drive_at $node_cell clk_trunk_feed_strip [list $channel] [expr {$feed_x + 8.0}] $feed_y] \
                         [drive_at $node_cell clk_trunk_feed_arm [list $arm] [expr {$feed_x - 8.0}] $feed_y]]
    set trunk_nets {clk_root_core_clk clk_trunk_feed_strip clk_trunk_feed_arm clk_trunk_strip clk_trunk_arm}
} else {
    error "unknown trunk plan $trunk_plan"
}

lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set root [drive_at $node_cell clk_root_core_clk $root_loads [expr {$pin_x / double($dbu)}] \
    [expr {$pin_y / double($dbu) - 10.0}]]
[lindex $root 0] connect [[$block findBTerm core_clk] getNet]

# The trunk's nets may take a wider rule on met3 and met4, for less resistance and coupling on their
# long runs (TREE_TRUNK_NDR: a width and a spacing factor, or empty for the layers' own).
if {[info exists ::env(TREE_TRUNK_NDR)] && $::env(TREE_TRUNK_NDR) ne ""} {
    lassign $::env(TREE_TRUNK_NDR) width_factor spacing_factor
    create_ndr -name clk_trunk -width [list met3:met4 *$width_factor] -spacing [list met3:met4 *$spacing_factor]
    # TREE_NDR_LEVELS: the trunk alone, or the nodes and the strip's branches as well
    if {$::env(TREE_NDR_LEVELS) eq "upper"} {
        foreach instance [$block getInsts] {
            if {[regexp {^clk_(node\d+_|branch_deinterleaver_)} [$instance getName]]} {
                lappend trunk_nets [$instance getName]
            }
        }
    }
    foreach name $trunk_nets {
        assign_ndr -ndr clk_trunk -net [[[[$block findInst $name] findITerm X] getNet] getName]
    }
    puts "trunk rule on [llength $trunk_nets] nets"
}

lassign [[$block findBTerm axi_clk] getFirstPinLocation] found pin_x pin_y
set axi_root [drive_at $branch_cell clk_root_axi [concat [lindex $axi_roots 1] $axi_gates] \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 10.0}]]
[lindex $axi_root 0] connect [[$block findBTerm axi_clk] getNet]
foreach {clock roots} {core_clk 1 axi_clk 1} {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$loads != $roots} {
        error "$clock drives $loads pins, not its tree's $roots roots"
    }
}

detailed_placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves whose sinks see more than the slew limit at the slow corner are split in two along the
# longer side of their sinks, until none is left. The limit stands for sign-off's 150 ps at the typical
# corner with some margin.
proc split_leaves {} {
    set split 0
    foreach instance [$::block getInsts] {
        if {[[$instance getMaster] getName] ne $::leaf_cell || ![string match clk_leaf_* [$instance getName]]} continue
        set net [[$instance findITerm X] getNet]
        set points [sinks_of $net]
        if {[llength $points] < 2} continue
        set slew 0.0
        foreach point $points {
            set pin [get_pins [[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= $::leaf_slew} continue
        lassign [extent $points] width height
        set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
        set half [expr {[llength $sorted] / 2}]
        set input [drive $::leaf_cell [$instance getName]_split [lrange $sorted $half end]]
        [lindex $input 0] connect [[$instance findITerm A] getNet]
        set rest [lrange $sorted 0 [expr {$half - 1}]]
        $instance setLocation [expr {int([median [lmap point $rest { lindex $point 1 }]] * $::dbu)}] \
                              [expr {int([median [lmap point $rest { lindex $point 2 }]] * $::dbu)}]
        incr split
    }
    return $split
}

for {set round 0} {$round < 4} {incr round} {
    set split [split_leaves]
    puts "leaves split for slew: $split"
    if {!$split} break
    detailed_placement
    estimate_parasitics -placement
}

# A clock gate is a weak driver. Where its output slews over the limit, a branch buffer goes in behind
# it to drive its leaves.
set gate_slew $::env(TREE_GATE_SLEW)
foreach name $held_nets {
    set net [$block findNet $name]
    set gate [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set slew [get_property [get_pins [$gate getName]/GCLK] slew_max_rise]
    if {$slew <= $gate_slew} continue
    set branch [insert_buffer -net [get_nets $name] -buffer_cell $node_cell \
        -buffer_name clk_branch_gate -net_name clknet_branch_gate]
    lappend tree_cells [get_full_name $branch]
    puts [format "%s: output slew %.3f ns, branch %s behind it" [$gate getName] $slew [get_full_name $branch]]
}
detailed_placement
estimate_parasitics -placement

# Balance by measured arrival, from the leaves up. Under each cell of the tree, the subtrees whose
# flops' mean late arrival at the slow corner is earlier than the latest subtree's by more than half a
# pad get pads in front of them, one at a time. Pads then stand as high in the tree as they can.
proc tree_children {instance} {
    set nodes {}
    set sinks {}
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[regexp {__(clkbuf|clkdlybuf|sdlclkp|buf)} [$master getName]]} {
                lappend nodes [$load getInst]
            } elseif {![$master isBlock]} {
                lappend sinks [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
    }
    list $nodes $sinks
}

# Flop clock pins under a cell, kept by instance name: all of them, and those reached through no
# clock gate, which set the cell's arrival where it has any
proc subtree_sinks {instance {kind all}} {
    set name [$instance getName]
    if {![dict exists $::subtree_sinks $name]} {
        lassign [tree_children $instance] nodes sinks
        set gate [string match *sdlclkp* [[$instance getMaster] getName]]
        set direct [expr {$gate ? {} : $sinks}]
        foreach node $nodes {
            set sinks [concat $sinks [subtree_sinks $node]]
            if {!$gate} {
                set direct [concat $direct [subtree_sinks $node direct]]
            }
        }
        dict set ::subtree_sinks $name [dict create all $sinks direct $direct]
    }
    dict get $::subtree_sinks $name $kind
}

# Mean late arrival of a cell's subtree, from its ungated flops where it has any
proc subtree_arrival {instance} {
    set direct [subtree_sinks $instance direct]
    mean_late [expr {[llength $direct] ? $direct : [subtree_sinks $instance]}]
}

proc mean_late {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

proc balance {instance} {
    lassign [tree_children $instance] nodes sinks
    set nodes [lmap node $nodes { expr {[llength [subtree_sinks $node]] ? $node : [continue]} }]
    foreach node $nodes {
        balance $node
    }
    if {[llength $nodes] + [llength $sinks] < 2 || ![llength $nodes]} return
    set means {}
    set ungated {}
    foreach node $nodes {
        dict set means [$node getName] [subtree_arrival $node]
        if {[llength [subtree_sinks $node direct]]} {
            lappend ungated [dict get $means [$node getName]]
        }
    }
    if {[llength $sinks]} {
        lappend ungated [mean_late $sinks]
    }
    # A subtree of gated flops alone has a stage more than its neighbours and sets no target, unless
    # all are such. It keeps its own lateness, which the skew limit allows.
    set latest [tcl::mathfunc::max {*}[expr {[llength $ungated] ? $ungated : [dict values $means]}]]
    foreach node $nodes {
        set name [$node getName]
        set pin [get_pins $name/[expr {[string match *sdlclkp* [[$node getMaster] getName]] ? "CLK" : "A"}]]
        lassign [$node getLocation] x y
        set index 0
        while {[dict get $means $name] < $latest - $::pad_step / 2 && $index < 16} {
            set pad [insert_buffer -buffer_cell $::pad_cell -load_pins $pin -buffer_name clk_pad_$::pad_count \
                -net_name clknet_pad_$::pad_count -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
            lappend ::tree_cells [get_full_name $pad]
            set pin [get_pins [get_full_name $pad]/A]
            estimate_parasitics -placement
            dict set means $name [subtree_arrival $node]
            incr index
            incr ::pad_count
        }
    }
}

set subtree_sinks {}
set pad_count 0
set pad_step $::env(TREE_PAD_STEP)
balance [$block findInst clk_root_core_clk]
balance [$block findInst clk_root_axi]

# The read capture rule: each bank's SRAM clock must not come before its capture flops' clock. The
# capture gate drives more wire than the bank gate, so each bank's SRAM buffer is padded until its
# pins' late arrival reaches the latest of its capture flops.
foreach instance [$block getInsts] {
    if {![string match clk_sram_* [$instance getName]]} continue
    set bank_gate $instance
    while {![string match *sdlclkp* [[$bank_gate getMaster] getName]]} {
        set bank_gate [lindex [lmap iterm [[[$bank_gate findITerm A] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }] 0]
    }
    set capture_gate ""
    foreach iterm [[[$bank_gate findITerm CLK] getNet] getITerms] {
        if {[string match *capture_gate* [[$iterm getInst] getName]]} {
            set capture_gate [$iterm getInst]
        }
    }
    if {$capture_gate eq ""} {
        error "[$bank_gate getName] shares its clock buffer with no capture gate"
    }
    set capture [subtree_sinks $capture_gate]
    set macros [lmap iterm [[[$instance findITerm X] getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }]
    set latest [tcl::mathfunc::max {*}[lmap sink $capture { get_property $sink arrival_max_rise }]]
    set pin [get_pins [$instance getName]/A]
    lassign [$instance getLocation] x y
    set index 0
    while {[tcl::mathfunc::min {*}[lmap sink $macros { get_property $sink arrival_max_rise }]] < $latest && $index < 16} {
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name clk_pad_$pad_count \
            -net_name clknet_pad_$pad_count -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        lappend tree_cells [get_full_name $pad]
        set pin [get_pins [get_full_name $pad]/A]
        estimate_parasitics -placement
        incr index
        incr pad_count
    }
    puts [format "%s: %d pads, SRAM clock %.3f ns against its capture flops' latest %.3f ns (late, slow corner)" \
        [$instance getName] $index [tcl::mathfunc::min {*}[lmap sink $macros { get_property $sink arrival_max_rise }]] $latest]
}

puts [format "tree balanced with %d pads: arm %.3f ns, strip %.3f ns late at the slow corner" $pad_count \
    [subtree_arrival [$block findInst clk_trunk_arm]] [subtree_arrival [$block findInst clk_trunk_strip]]]

detailed_placement
estimate_parasitics -placement

# Shared delay at each root: the cells that TREE_CORE_DELAY and TREE_AXI_DELAY list, from the pin
# onwards, set by iteration on the extracted wires of the routed layout (runs/grade_2_3_clock_tree.rst),
# not by the placement estimates here. Clock buffers and delay cells slow down about 2.4 to 2.7 times
# from the fast corner to the slow one, a lightly loaded clock inverter about 1.7 times, so a pair of
# inverters moves the slow corner's arrival less against the fast one's and the mix of the two sets
# both. Inverters come in pairs, so that the clock reaches the root with its own polarity.
proc output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no output"
}

# One cell right after the clock's pin, driving what the pin drove
proc insert_at_port {clock kind name} {
    set port_net [[$::block findBTerm $clock] getNet]
    set master [[ord::get_db] findMaster $::cell_prefix$kind]
    if {$master eq "NULL"} {
        error "no cell $::cell_prefix$kind"
    }
    set instance [odb::dbInst_create $::block $master $name]
    lassign $::root_delay_place x y
    $instance setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $instance setPlacementStatus PLACED
    set net [odb::dbNet_create $::block [regsub {^clk_} $name clknet_]]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$instance findITerm A] connect $port_net
    [$instance findITerm [output_mterm $master]] connect $net
    lappend ::tree_cells $name
}

proc root_delay {clock cells} {
    set inverters [llength [lsearch -all $cells clkinv_*]]
    if {$inverters % 2} {
        error "$clock root delay has $inverters inverters, which would invert the clock"
    }
    # Inserted from the root end back to the pin, so that the first listed stands at the pin
    set index [llength $cells]
    foreach kind [lreverse $cells] {
        incr index -1
        insert_at_port $clock $kind clk_delay_${clock}_$index
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "%s root delay of %d cells (%s): mean arrival %.3f ns slow, %.3f ns fast on placement estimates" \
        $clock [llength $cells] $cells [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

foreach {clock cells} [list core_clk $::env(TREE_CORE_DELAY) axi_clk $::env(TREE_AXI_DELAY)] {
    lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    set root_delay_place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 15.0}]]
    root_delay $clock $cells
}
detailed_placement

# The plan's cells and nets, and the nets behind the clock gates, stay as built through every repair.
foreach name $tree_cells {
    set instance [$block findInst $name]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[[$instance findITerm [output_mterm [$instance getMaster]]] getNet] getName]]
}
foreach name $held_nets {
    set_dont_touch [get_nets $name]
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "core_clk mean arrival %.3f ns slow, axi_clk %.3f ns" [mean_clock_arrival core_clk slow] \
    [mean_clock_arrival axi_clk slow]]

# Slew and load, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_latency > $reports/tree_latency.txt
report_clock_skew > $reports/tree_skew.txt
report_clock_skew -hold >> $reports/tree_skew.txt
report_worst_slack -max > $reports/tree_wns.txt
report_worst_slack -min > $reports/tree_hold.txt
report_tns -max > $reports/tree_tns.txt
report_tns -min >> $reports/tree_tns.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 > $reports/tree_ends_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew} > $reports/tree_paths.txt
report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew} > $reports/tree_hold_paths.txt
report_design_area > $reports/tree_area.txt

write_stage 11_clock_tree
