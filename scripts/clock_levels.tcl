# Clock tree by level: every buffer, gate and delay cell between a clock port and its registers,
# with its load, wire, input arrival and power at one corner

set_thread_count 4

read_liberty $::env(CLOCK_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [format %.4f [expr {($early + $late) / 2}]]
    }
    return none
}

# Wire of a net: routed length where it has wires, else half the perimeter of its pins
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [format %.1f [expr {[$wire getLength] / 1000.0}]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0.0 }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [format %.1f [expr {($width + $height) / 1000.0}]]
}

# Walk each tree from its port, one level at a time
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out [open $::env(CLOCK_LEVELS) w]
puts $out [join {clock level instance cell fanout sinks wire_um arrival_ns internal_w switching_w leakage_w total_w x_um y_um} \t]
foreach clock {core_clk axi_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set front [list [list $port_net 0]]
    puts $out [join [list $clock 0 $clock port 0 0 [wire_um $port_net] 0 0 0 0 0 0 0] \t]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
                set instance [$iterm getInst]
                set master [$instance getMaster]
                if {[$master isBlock]} continue
                set name [$instance getName]
                set cell [$master getName]
                # Registers end the walk; buffers, inverters, delay cells and clock gates pass it on.
                if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|dlymetal|sdlclkp|dlclkp)} $cell]} continue
                set output [lindex [lmap term [$instance getITerms] {
                    expr {[$term isOutputSignal] ? [$term getNet] : [continue]}
                }] 0]
                if {$output eq "" || $output eq "NULL"} continue
                set fanout 0
                set sinks 0
                foreach load [$output getITerms] {
                    if {[$load isOutputSignal]} continue
                    incr fanout
                    if {[$load isClocked] || [[[$load getInst] getMaster] isBlock]} { incr sinks }
                }
                set input [get_pins $name/[[$iterm getMTerm] getName]]
                lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage total
                lassign [$instance getLocation] x y
                puts $out [join [list $clock [expr {$level + 1}] $name $cell $fanout $sinks [wire_um $output] \
                    [rise_arrival $input] $internal $switching $leakage $total \
                    [format %.1f [expr {$x / 1000.0}]] [format %.1f [expr {$y / 1000.0}]]] \t]
                lappend next [list $output [expr {$level + 1}]]
            }
        }
        set front $next
    }
}
close $out
