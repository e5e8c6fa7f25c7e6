# Release 1.3: the nets that the change touched are routed again on the start layout's wires, then
# antennas, fill, timing on extracted wires and the files that sign-off reads
source flow/common.tcl
source eco/parasitics.tcl

set change_dir $::env(CHANGE_DIR)
set reports $change_dir/reports
file mkdir $reports
read_corner_libraries
read_db $change_dir/1_change.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# Connections and places of the start layout, written from its routed DEF
set base_nets [dict create]
set base_insts [dict create]
set base_file [open $change_dir/base_connections.txt]
while {[gets $base_file line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "net"} {
        dict set base_nets [lindex $fields 1] [join [lrange $fields 2 end] " "]
    } else {
        dict set base_insts [lindex $fields 1] [lrange $fields 2 4]
    }
}
close $base_file
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [join [lsort $pins] " "]
}

# Touched: a net that the start lacks, whose pins differ, or that has pins and no wire. A net left
# with its driver alone loses its wire, which would still cover the pins it no longer reaches.
set touched {}
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [connections $net]
    if {[llength [split $pins " "]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr emptied
        }
        continue
    }
    set name [$net getName]
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins || [$net getWire] eq "NULL"} {
        lappend touched $net
    }
}
puts "nets to route again: [llength $touched], wires taken off nets without loads: $emptied"

# Every start instance stays where it is while antenna diodes are placed.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Spares and the clock tree's cells are held by dont_touch, which also refuses the reconnection below.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
set held_nets {}
foreach net $touched {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

# The incremental router only sees nets that change while it watches, so each touched net loses
# its wire and has its pins reconnected inside the window.
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again: repair and route until none is left.
foreach round {1 2 3} {
    if {[check_antennas -report_file $reports/route_antennas_$round.txt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/route_antennas.txt]
if {$antennas} {
    error "$antennas antenna violations left after routing"
}

# Figures of the change, with DEF's names for the orientations
set def_orient {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $base_insts $name]} {
        incr added
    } elseif {[dict get $base_insts $name] ne [list {*}[$inst getLocation] [dict get $def_orient [$inst getOrient]]]} {
        incr moved
    }
}
set removed 0
dict for {name place} $base_insts {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
        incr removed
    }
}
set figures [open $reports/change_figures.txt w]
puts $figures "cells_added $added"
puts $figures "cells_moved $moved"
puts $figures "cells_removed $removed"
puts $figures "nets_routed_again [llength $touched]"
close $figures
puts "cells added $added, moved $moved, removed $removed, nets routed again [llength $touched]"
if {$moved || $removed} {
    error "$moved start instances moved and $removed removed"
}

# Timing on extracted wires, setup at the slow corner and hold at both
foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
    read_routed_parasitics $corner $rules $reports/2_route_$corner.spef $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_nets -quiet eco_length_*] -group_path_count 3 > $reports/change_setup.txt
report_checks -path_delay min -through [get_nets -quiet eco_length_*] -group_path_count 3 > $reports/change_hold.txt
report_checks -path_delay min -to [get_pins -quiet -of_objects [get_cells -quiet u_deinterleaver.visit_length*] -filter "name == D"] \
    -group_path_count 12 -format end >> $reports/change_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/change_electrical.txt

write_def $change_dir/$top.routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $change_dir/$top.routed.v
write_db $change_dir/2_route.odb
