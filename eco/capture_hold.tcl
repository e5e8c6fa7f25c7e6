# Hold of the read capture flops against the SRAM's rising edge, one corner and one mode a session

source flow/common.tcl
source eco/parasitics.tcl

set corner $::env(CAPTURE_CORNER)
set mode $::env(CAPTURE_MODE)
set report_file $::env(CAPTURE_REPORT)
set spef $::env(CAPTURE_SPEF)
set work [file dirname $report_file]/work_${corner}_$mode
file mkdir $work

read_liberty $::env(CAPTURE_CELL_LIB)
read_liberty $::env(CAPTURE_SRAM_LIB)
read_db $::env(CAPTURE_DB)

# Mode constraints with the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read data and its capture flops
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set read_pins [get_pins -of_objects $sram_cells -filter "name =~ dout0*"]
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == clk0"]
if {[llength $sram_cells] != 8 || [llength $read_pins] != 256} {
    error "expected 8 SRAMs with 256 dout0 pins, found [llength $sram_cells] and [llength $read_pins]"
}

# The rising-edge arc must be in the view, or the check would pass on the falling edge alone.
with_output_to_variable edges { report_edges -from [lindex $sram_clocks 0] -to [lindex $read_pins 0] }
if {![regexp -line {^\s*\^ -> [v^]} $edges]} {
    error "the SRAM view $::env(CAPTURE_SRAM_LIB) has no rising-edge arc from clk0 to dout0:\n$edges"
}

# Parasitics, after the SDC because its port loads change the clock nets
# Nets that the router has not reached yet (those of an ECO) are timed on the placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
if {$spef eq ""} {
    set unrouted [read_routed_parasitics $corner $::env(CAPTURE_RC_RULES) $work/$corner.spef]
    set parasitics "extracted with [file tail $::env(CAPTURE_RC_RULES)], $unrouted nets without wire on placement estimates"
} else {
    read_spef $spef
    set parasitics "spef $spef"
}

# Capture flops, the registers that dout0 reaches
set register_data [all_registers -edge_triggered -data_pins]
set capture_pins {}
foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {$pin in $register_data} {
        lappend capture_pins $pin
    }
}
if {[llength $capture_pins] != 256} {
    error "expected 256 capture flops behind dout0, found [llength $capture_pins]"
}

# Worst hold path to every capture flop
set paths [find_timing_paths -path_delay min -through $read_pins -to $capture_pins \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] != [llength $capture_pins]} {
    error "[llength $paths] hold paths for [llength $capture_pins] capture flops"
}
set bank_pattern $::env(MACRO_BANK_PATTERN)
set failing 0
set bank_failing [dict create]
set bank_worst [dict create]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp $bank_pattern $endpoint -> bank]} {
        error "no bank in the name of $endpoint"
    }
    dict incr bank_failing $bank 0
    if {[get_property $path slack] < 0} {
        incr failing
        dict incr bank_failing $bank
    }
    if {![dict exists $bank_worst $bank]} {
        dict set bank_worst $bank $path
    }
}
set bank_list [lsort -integer [dict keys $bank_worst]]
set worst [get_property [lindex $paths 0] slack]

# Setup through dout0, by the SRAM clock's edge
proc worst_setup {edge} {
    set found [find_timing_paths -path_delay max -${edge}_from $::sram_clocks -through $::read_pins \
                   -to $::capture_pins -group_path_count 1]
    if {![llength $found]} {
        return none
    }
    format %.3f [get_property [lindex $found 0] slack]
}

# Clock arrival at a pin, early or late
proc arrival {pin side} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]:\n$text"
    }
    expr {$side eq "early" ? $early : $late}
}

set out [open $report_file w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "database $::env(CAPTURE_DB)"
puts $out "sram view $::env(CAPTURE_SRAM_LIB)"
puts $out "parasitics $parasitics"
puts $out "capture flops [llength $capture_pins]"
puts $out [format "hold worst %.3f failing %d" $worst $failing]
puts $out "setup from rising edge [worst_setup rise] from falling edge [worst_setup fall]"
puts $out ""
puts $out "bank  worst hold  failing  sram clk0 early  capture clk late  sram"
foreach bank $bank_list {
    set path [dict get $bank_worst $bank]
    set sram [get_cells -of_objects [get_property $path startpoint]]
    set capture [get_cells -of_objects [get_property $path endpoint]]
    puts $out [format "%4s  %10.3f  %7d  %15.3f  %16.3f  %s" $bank [get_property $path slack] \
                   [dict get $bank_failing $bank] [arrival [get_pins -of_objects $sram -filter "name == clk0"] early] \
                   [arrival [get_pins -of_objects $capture -filter "name == CLK"] late] [get_full_name $sram]]
}
puts $out ""
puts $out "Worst hold path of each bank"
foreach bank $bank_list {
    set endpoint [get_property [dict get $bank_worst $bank] endpoint]
    with_output_to_variable text {
        report_checks -path_delay min -through $read_pins -to $endpoint -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 3
    }
    puts $out $text
}
puts $out [expr {$failing ? "capture hold: FAIL, $failing paths" : "capture hold: PASS"}]
close $out
puts [format "capture hold %s %s: worst %.3f ns, %d failing" $corner $mode $worst $failing]
exit [expr {$failing ? 1 : 0}]
