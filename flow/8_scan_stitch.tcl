source flow/common.tcl
read_stage 7_global_place

# Chains split by clock, so none needs a lockup latch: seven on core_clk and one on axi_clk.
set chains {core_clk {0 1 2 3 4 5 6} axi_clk {7}}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock; falling-edge flops lead their chain so that no bit is lost between edges.
set domains [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__s(e)?df} $master]} continue
    set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
    set clock_pin [expr {$falling ? "CLK_N" : "CLK"}]
    set clock [clock_source [[$inst findITerm $clock_pin] getNet]]
    if {![dict exists $chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $falling $x $y $inst]
}

# Order each clock's flops by a serpentine over 40 um bands, then cut the order into equal chains.
set band [expr {int(40 * $micron)}]
set record [open $flow_dir/scan_chains.txt w]
dict for {clock ports} $chains {
    set flops {}
    foreach entry [dict get $domains $clock] {
        lassign $entry falling x y inst
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend flops [list [expr {1 - $falling}] $row $along $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $ports]
    set total [llength $flops]
    set start 0
    foreach port $ports {
        set end [expr {($total * ([lsearch $ports $port] + 1)) / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach entry $members {
            set inst [lindex $entry 3]
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The scan output port leaves its tie-off and joins the last flop's output.
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
            if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
        }
        puts $record "chain $port $clock [llength $members] scan_in\[$port\] scan_out\[$port\]"
        foreach entry $members { puts $record "  [[lindex $entry 3] getName]" }
        puts "scan chain $port on $clock: [llength $members] flops"
    }
}
close $record

# The netlist that the equivalence check proves against the RTL
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $flow_dir/8_scan_stitch.v

write_stage 8_scan_stitch
