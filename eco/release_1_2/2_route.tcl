# Release 1.2: the nets whose connections changed are routed again on 1.1's wires. There is no
# filler removal, placement, buffering or diode step; the router cures antennas with metal bridges
# alone, and the stage stops if any instance differs from 1.1's.
source flow/common.tcl
source eco/parasitics.tcl

set eco_dir $::env(ECO12_DIR)
set reports $eco_dir/reports
file mkdir $reports

define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner slow $::env(ECO_SRAM_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
read_liberty -corner fast $::env(ECO_SRAM_LIB)
read_db $eco_dir/1_rewire.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

proc instance_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set before [instance_table]

# Connections of 1.1's routed layout
set base_nets [dict create]
set base_file [open $eco_dir/base_connections.txt]
while {[gets $base_file line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "net"} {
        dict set base_nets [lindex $fields 1] [join [lrange $fields 2 end] " "]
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

# Touched: a net that 1.1 lacks, or whose pins differ from 1.1's
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [connections $net]} {
        lappend touched $net
    }
}
puts "nets to route again: [llength $touched]"

# Spares are held by dont_touch, which also refuses the reconnection below.
set spares {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend spares $inst
        $inst setDoNotTouch 0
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
detailed_route -bridge_antennas -output_drc $reports/route_drc.rpt -verbose 1
foreach inst $spares {
    $inst setDoNotTouch 1
}

# No cell may have come or gone, moved or changed its master.
set after [instance_table]
set differences 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        puts "ERROR: $name was removed"
        incr differences
    } elseif {[dict get $after $name] ne $entry} {
        puts "ERROR: $name differs: $entry against [dict get $after $name]"
        incr differences
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "ERROR: $name was added"
        incr differences
    }
}
if {$differences} {
    error "$differences instances differ from 1.1"
}

set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "antenna violations: $antennas"
if {$antennas} {
    error "$antennas antenna violations left after routing"
}

# Slew of every touched net, the worst over both corners (the slow one), on extracted parasitics
proc read_parasitics {} {
    foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
        read_routed_parasitics $corner $rules $::reports/2_route_$corner.spef $corner
    }
}
read_parasitics
set slews [open $reports/touched_slews.txt w]
puts $slews [format "%-44s %-28s %6s %10s" net driver loads "slew_ns"]
set worst 0.0
foreach net $touched {
    set name [string map {\\ {}} [$net getName]]
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    set net_worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $net_worst} {
            set net_worst $slew
        }
    }
    if {$net_worst > $worst} {
        set worst $net_worst
    }
    puts $slews [format "%-44s %-28s %6d %10.3f" $name $driver [expr {[llength [$net getITerms]] - 1}] $net_worst]
}
close $slews
puts [format "touched nets: worst slew %.3f ns" $worst]
if {$worst > 0.75} {
    error "a touched net is over the 0.75 ns slew limit"
}

foreach corner {slow fast} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay min_max -through [get_nets -quiet eco12_net_*] -format end -group_path_count 10

set figures [open $reports/eco_figures.txt w]
puts $figures "nets_routed_again [llength $touched]"
puts $figures "antenna_violations $antennas"
close $figures

write_def $eco_dir/$top.routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $eco_dir/$top.routed.v
write_db $eco_dir/2_route.odb
