# Clock-tree latency of both trees at one corner, and of each SRAM clock pin against the flops beside it

set_thread_count 4

# One corner per session
read_liberty $::env(CLOCK_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Functional constraints with the built tree
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Is the layout routed? A signal net with a wire says so.
set routed no
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed yes
        break
    }
}

# Parasitics, read after the SDC because its port loads change the clock nets. A routed layout is timed
# on its extracted wires, a placed one on placement estimates.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$routed && $spef eq ""} {
    error "the layout is routed, so the report needs its extracted parasitics"
} elseif {!$routed && $spef ne ""} {
    error "the layout is not routed, so $spef holds no wires of it"
} elseif {$routed} {
    read_spef $spef
    set parasitics "extracted [file tail $::env(CLOCK_RC_RULES)] spef $spef"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# Latencies are read as arrivals, so every clock must rise at time zero.
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        error "[get_name $clock] does not rise at time zero"
    }
}

# Latency of the rising edge at a clock pin, midway between its early and late arrival, as sign-off
# takes it. A pin that the clock does not reach on a rising edge stops the report.
proc rise_latency {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of [get_name $clock] at [get_full_name $pin]:\n$text"
    }
    return [expr {($early + $late) / 2}]
}

proc summary {values} {
    set total [tcl::mathop::+ {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%.4f %.4f %.4f" $low [expr {$total / [llength $values]}] $high
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    return $clocks
}

# Sort the sinks: macros from the database, clock gates by their cell, flops by the timer
set block [ord::get_db_block]
set sram_pins {}
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$instance getMaster] isBlock]} {
        # Port 1 is tied off, so its clock pin sits on a tie net.
        if {[get_property $pin lib_pin_name] eq "clk1"} continue
        lappend sram_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"] -filter "lib_pin_name == CLK"]

# Latency of every sink, by clock and kind
set latency {}
set clock_names {}
foreach {kind pins} [list flops $flop_pins gates $gate_pins sram $sram_pins] {
    foreach pin $pins {
        set clock [clock_of $pin]
        set name [get_name $clock]
        if {$name ni $clock_names} {
            lappend clock_names $name
        }
        set time [rise_latency $pin $clock]
        dict lappend latency "$name $kind" $time
        dict set sink_latency [get_full_name $pin] $time
    }
}

# Shared root of each tree: the buffers, delay cells and pairs of inverters from the clock port down to
# the first net that branches or feeds anything else. Every sink of the clock is behind them. The root
# ends behind the last cell at which the clock has its own polarity.
proc outputs_of {instance} {
    set outputs {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

set shared {}
foreach name $clock_names {
    set sources [get_property [get_clocks $name] sources]
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {[llength $sources] != 1 || $port eq "NULL"} {
        error "$name does not come from exactly one port"
    }
    set net [$port getNet]
    set cells 0
    set walked 0
    set inverted 0
    set arrival 0
    while {1} {
        # An antenna diode loads the net without branching the tree, so it is passed over.
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [llength [outputs_of [$iterm getInst]]]} {
                lappend loads $iterm
            }
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend ports $bterm
            }
        }
        if {[llength $loads] != 1 || [llength $ports]} break
        set instance [[lindex $loads 0] getInst]
        set library_cell [lindex [get_lib_cells -quiet */[[$instance getMaster] getName]] 0]
        if {$library_cell eq ""} break
        set inverter [get_property $library_cell is_inverter]
        if {!$inverter && ![get_property $library_cell is_buffer]} break

        set output [outputs_of $instance]
        if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
            error "[$instance getName] on the root of $name has no single driven output"
        }
        incr walked
        if {$inverter} {
            set inverted [expr {!$inverted}]
        }
        if {!$inverted} {
            set pin [sta::find_pin "[$instance getName]/[[[lindex $output 0] getMTerm] getName]"]
            set arrival [rise_latency $pin [get_clocks $name]]
            set cells $walked
        }
        set net [[lindex $output 0] getNet]
    }
    dict set shared $name [list $arrival $cells]
}

# Flops beside each SRAM clock pin: those that launch the inputs of its port and those that capture
# its outputs. Port 0 is clocked by clk0; port 1 is tied off and has no clock.
set flop_of_instance {}
foreach pin $flop_pins {
    dict set flop_of_instance [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set sram_lines {}
foreach pin $sram_pins {
    set instance [get_cells -of_objects $pin]
    regexp {(\d+)$} [get_property $pin lib_pin_name] -> port
    set inputs {}
    set outputs {}
    foreach other [get_pins -of_objects $instance] {
        if {![regexp "^\[a-z\]+$port\$" [regsub {\[\d+\]$} [get_property $other lib_pin_name] ""]]} continue
        if {[get_property $other lib_pin_name] eq "clk$port"} continue
        if {[get_property $other direction] eq "input"} {
            lappend inputs $other
        } else {
            lappend outputs $other
        }
    }

    set launch {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $flop_of_instance $cell] && [get_full_name $start] ni $launch} {
            lappend launch [get_full_name $start]
        }
    }
    set capture {}
    if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -flat -endpoints_only] {
            set cell [get_full_name [get_cells -of_objects $end]]
            if {[dict exists $flop_of_instance $cell]} {
                set name [dict get $flop_of_instance $cell]
                if {$name ni $capture} {
                    lappend capture $name
                }
            }
        }
    }

    set times [lmap name [concat $launch $capture] { dict get $sink_latency $name }]
    set own [dict get $sink_latency [get_full_name $pin]]
    if {[llength $times]} {
        set flops_mean [lindex [summary $times] 1]
    } else {
        set flops_mean none
    }
    lappend sram_lines [format "sram %s clock %s latency %.4f launch %d capture %d flops_mean %s" \
        [get_full_name $pin] [get_name [clock_of $pin]] $own [llength $launch] [llength $capture] $flops_mean]
}

# Report
set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $::env(CLOCK_CORNER)"
puts $out "database $::env(CLOCK_DB)"
puts $out "routed $routed"
puts $out "parasitics $parasitics"
foreach name [lsort $clock_names] {
    foreach kind {flops gates sram} {
        dict lappend latency "$name $kind"
    }
    set counts [lmap kind {flops gates sram} { llength [dict get $latency "$name $kind"] }]
    puts $out [format "clock %s period %.4f flops %d gates %d sram %d" $name \
        [get_property [get_clocks $name] period] {*}$counts]
    foreach kind {flops gates sram} {
        if {[llength [dict get $latency "$name $kind"]]} {
            puts $out "latency $name $kind [summary [dict get $latency "$name $kind"]]"
        }
    }
    lassign [summary [dict get $latency "$name flops"]] low average high
    puts $out [format "skew %s %.4f" $name [expr {$high - $low}]]
    puts $out [format "shared %s %.4f %d" $name {*}[dict get $shared $name]]
}
foreach line $sram_lines {
    puts $out $line
}
puts $out end
close $out

# Every sink's latency, where asked for, to compare two layouts sink by sink
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
    set out [open $::env(CLOCK_SINKS) w]
    dict for {pin time} $sink_latency {
        set instance [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        lassign [$instance getLocation] x y
        puts $out [format "%s %.4f %.1f %.1f" $pin $time [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    close $out
}
