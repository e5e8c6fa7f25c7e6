# Timing of a routed database in one mode at one corner on a given SPEF, for the comparison with
# sign-off's reports of the same layout

set_thread_count 4

read_liberty $::env(CORRELATION_CELL_LIB)
read_liberty $::env(CORRELATION_SRAM_LIB)
read_db $::env(CORRELATION_DB)

# The ECO stage estimates every net from placement and reads its extraction over the estimate. A SPEF
# from the router is read the same way here.
proc read_parasitics {} {
    if {$::env(CORRELATION_ESTIMATE)} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_routing_layers -signal met1-met4 -clock met3-met4
        estimate_parasitics -placement
    }
    read_spef $::env(CORRELATION_SPEF)
}

# The reference pin that at_mean_arrival gives right after the constraints is the one they used.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CORRELATION_SDC)
    set_propagated_clock [all_clocks]
    foreach clock {core_clk axi_clk} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} {
            error "$clock has no reference pin: $words"
        }
        set ::reference($clock) [lindex $words [expr {$at + 1}]]
    }
}

# Sign-off reads the parasitics first, so that each port budget's reference pin is chosen on the
# extracted tree. The ECO stage reads its constraints first, which chooses the pin with no wires.
switch $::env(CORRELATION_ORDER) {
    signoff {
        read_parasitics
        read_constraints
    }
    eco {
        read_constraints
        read_parasitics
    }
    default {
        error "unknown order $::env(CORRELATION_ORDER)"
    }
}

set side $::env(CORRELATION_SIDE)
set out $::env(CORRELATION_OUT)
file mkdir $out
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 4}

# Group of a path as sign-off names it, where a set_max_delay bound makes it a path delay
proc path_row {end} {
    set group [expr {[$end is_path_delay] ? "path delay" : [$end path_group_name]}]
    list $group [format %.6f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] \
        [format %.6f [sta::time_sta_ui [$end data_arrival_time]]] \
        [format %.6f [sta::time_sta_ui [$end data_required_time]]]
}

proc write_rows {file ends} {
    set table [open $file w]
    foreach end $ends {
        puts $table [join [path_row $end] \t]
    }
    close $table
}

# Worst paths of each group
report_checks -path_delay $side -group_path_count 20 {*}$format > $out/worst.rpt
write_rows $out/worst.tsv [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1]

# A name from a report as a pin or a port
proc find_object {name} {
    set found [concat [get_ports -quiet $name] [get_pins -quiet $name]]
    if {[llength $found] != 1} {
        error "[llength $found] pins or ports named $name"
    }
    return [lindex $found 0]
}

# Sign-off's own paths, each from its launch pin to its endpoint
set pairs [open $::env(CORRELATION_PAIRS)]
set report [open $out/pairs.rpt w]
set pair_ends {}
while {[gets $pairs line] >= 0} {
    lassign [split $line \t] start end
    set from [find_object $start]
    set to [find_object $end]
    set found [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 1} {
        error "[llength $found] $side paths from $start to $end"
    }
    lappend pair_ends [lindex $found 0]
    with_output_to_variable text {
        report_checks -path_delay $side -from $from -to $to {*}$format
    }
    puts $report $text
}
close $pairs
close $report
if {![llength $pair_ends]} {
    error "no paths in $::env(CORRELATION_PAIRS)"
}
write_rows $out/pairs.tsv $pair_ends

# Worst slack at every endpoint. An endpoint that two groups time appears once for each.
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
write_rows $out/endpoints.tsv $ends

# Rising arrival at a clock pin, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Clock arrival at every register
set sinks [open $out/sinks.tsv w]
set sink_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach clock {core_clk axi_clk} {
        set arrival [rise_arrival $pin $clock]
        if {$arrival ne ""} {
            puts $sinks [format "%s\t%s\t%.6f" $clock [get_full_name $pin] $arrival]
            incr sink_count
        }
    }
}
close $sinks

# Mean clock arrival and the port budgets' reference pin
set summary [open $out/session.txt w]
puts $summary "database $::env(CORRELATION_DB)"
puts $summary "spef $::env(CORRELATION_SPEF)"
puts $summary "constraints $::env(CORRELATION_SDC)"
puts $summary "order $::env(CORRELATION_ORDER)"
foreach clock {core_clk axi_clk} {
    set pin $::reference($clock)
    puts $summary [format "reference %s %s %.6f" $clock [get_full_name $pin] [rise_arrival $pin $clock]]
    puts $summary [format "mean %s %.6f" $clock [mean_clock_arrival $clock]]
}
puts $summary [format "worst %s %.6f" $side [worst_slack -$side]]
puts $summary [format "counts endpoints %d pairs %d sinks %d" [llength $ends] [llength $pair_ends] $sink_count]
puts $summary end
close $summary
