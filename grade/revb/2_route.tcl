# Rev B of the 100 MHz grade, stage 2: the nets that the cut touched are routed again on 2.0's wires
source flow/common.tcl

set revb_dir $::env(GRADE_REVB_DIR)
set reports $revb_dir/reports
file mkdir $reports

read_corner_libraries
read_db $revb_dir/1_cut.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# The grade's global routing settings
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

set names [split [string trim [read [set list_file [open $reports/touched_nets.txt]]]] \n]
close $list_file
set touched {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the list is not in the database"
    }
    lappend touched $net
}
puts "nets to route again: [llength $touched]"

# The touched nets, which stage 1 left without wires, are routed globally with every other net's
# wires in place, with as many rounds against overflow as a full route allows.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        error "[$net getName] still has a wire"
    }
}
global_route -congestion_iterations 200 -allow_congestion -congestion_report_file $reports/route_congestion.rpt

# Overflow from the congestion report
proc congestion {} {
    set report [open $::reports/route_congestion.rpt]
    set text [read $report]
    close $report
    set overflow 0
    set edges 0
    foreach {match tracks} [regexp -all -inline {congestion:(-?\d+)} $text] {
        incr overflow $tracks
        incr edges
    }
    return [list $overflow $edges]
}
lassign [congestion] overflow edges
puts "global routing: overflow $overflow on $edges gcell edges"

set rerouted_file [open $reports/rerouted_nets.txt w]
puts $rerouted_file [join [lsort -dictionary [lsort -unique [lmap net $touched { $net getName }]]] \n]
close $rerouted_file

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Antennas left on the detailed wires get diodes, legalized with every other cell locked, and their
# nets are routed again.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "antenna violations after routing: $antennas"
if {$antennas} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set diodes 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { incr diodes }
    }
    puts "antenna diodes added: $diodes"
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/route_antennas.txt]
    puts "antenna violations after repair: $antennas"
}
check_placement -verbose

write_db $revb_dir/2_route.odb
