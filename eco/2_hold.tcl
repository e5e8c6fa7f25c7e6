# Release 1.1, stage 2: hold of the read capture against the SRAM's rising edge
source flow/common.tcl
source eco/parasitics.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Both corners, with the estimated SRAM view
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner slow $::env(ECO_SRAM_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
read_liberty -corner fast $::env(ECO_SRAM_LIB)
read_db $::env(ECO_HOLD_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Routed nets are extracted with each corner's rules, maximum at the slow corner and minimum at the
# fast one, and nets without wires keep the placement estimate.
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
        set unrouted [read_routed_parasitics $corner $rules $::reports/2_hold_$corner.spef $corner]
    }
    puts "parasitics: extracted, $unrouted nets without wire on placement estimates"
}
read_parasitics

# Read data and its capture flops
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set read_pins [get_pins -of_objects $sram_cells -filter "name =~ dout0*"]
set register_data [all_registers -edge_triggered -data_pins]
set capture_pins {}
foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {$pin in $register_data} {
        lappend capture_pins $pin
    }
}
if {[llength $read_pins] != 256 || [llength $capture_pins] != 256} {
    error "expected 256 dout0 pins and capture flops, found [llength $read_pins] and [llength $capture_pins]"
}

proc capture_paths {args} {
    find_timing_paths -path_delay min -through $::read_pins -to $::capture_pins \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$args
}

proc report_capture {label} {
    foreach corner {slow fast} {
        set paths [capture_paths -scenes $corner]
        set failing [llength [lsearch -all -exact [lmap path $paths { expr {[get_property $path slack] < 0} }] 1]]
        puts [format "%s %s: capture hold worst %.3f ns, %d of %d failing" $label $corner \
                  [get_property [lindex $paths 0] slack] $failing [llength $paths]]
    }
}

set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
report_capture before

# Held cells
# Every instance of the input layout keeps its place: all are locked while the new cells are
# legalized, and each gets its own status back afterwards. Fill makes room for them and is laid
# again at the end if the input had it.
set block [ord::get_db_block]
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set filled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr filled
    }
}
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Delay cells
# The word changes at the SRAM clock pin's edge, and the tree puts the capture flops' gated clock
# within a few tens of picoseconds of that pin, which does not cover the hold uncertainty and the
# derates of the two branches at the fast corner. Every capture flop whose hold slack is under the
# margin at either corner gets a delay cell in front of its D pin. The margin is the flow's 50 ps,
# for the difference between these parasitics and sign-off's and for the routes to come.
set hold_margin 0.05
set delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
set added {}
set touched [dict create]
foreach path [capture_paths -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set touched [$net getName] $net
    insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] -buffer_name capture_hold \
        -net_name capture_hold
    lappend added [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}
read_parasitics

# Paths still under the margin take the next longer delay cell.
foreach longer [lrange $delay_cells 1 end] {
    set short [capture_paths -slack_max $hold_margin]
    if {![llength $short]} break
    foreach path $short {
        set delay [[[[sta::sta_to_db_pin [get_property $path endpoint]] getNet] getFirstOutput] getInst]
        if {$delay ni $added} {
            error "[get_full_name [get_property $path endpoint]] is short of the margin without a delay cell"
        }
        replace_cell [get_cells [$delay getName]] $longer
    }
    read_parasitics
}

# Placement of the new cells only
foreach inst [$block getInsts] {
    if {[dict exists $held $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
dict for {inst place} $held {
    $inst setPlacementStatus [lindex $place 0]
}
if {$filled} {
    filler_placement $fill_cells
}
global_connect
check_placement -verbose

set moved 0
dict for {inst place} $held {
    if {[$inst getLocation] ne [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
        incr moved
    }
}

# Nets to route again
# A net that lost its capture flop to a delay cell must not keep a wire to the flop's D pin. This
# router takes the wire off when it splits the net; any that another leaves goes here.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/2_hold_congestion.rpt
set unrouted {}
foreach net [concat [dict values $touched] [lmap inst $added { [$inst findITerm X] getNet }]] {
    if {![llength [$net getGuides]]} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "no global route for [llength $unrouted] nets of the change: [lrange $unrouted 0 9]"
}

set listing [open $reports/2_hold_cells.txt w]
foreach inst $added {
    puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $listing
set listing [open $reports/2_hold_nets.txt w]
puts $listing [join [lsort -dictionary [dict keys $touched]] \n]
close $listing

# Timing with the new nets on placement estimates
read_parasitics
report_capture after
puts [format "design hold worst %.3f ns before, %.3f ns after; setup worst %.3f ns before, %.3f ns after" \
          $hold_before [worst_slack -min] $setup_before [worst_slack -max]]
puts "cells added: [llength $added], existing cells moved: $moved, nets split: [dict size $touched]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_hold_electrical.txt

write_db $eco_dir/2_hold.odb
