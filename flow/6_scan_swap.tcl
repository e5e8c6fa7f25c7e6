source flow/common.tcl
read_stage 5_grid

# Every flop becomes its scan twin, but the first stage of each reset synchronizer, which samples
# a reset port and must not be shifted through. The scan data pin loops to the flop's own output
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc driven_by_port {net ports} {
    # Follows buffers back from a net to the input port that drives it, if any.
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $ports} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp|rtn)_(\d)$} $master -> kind size]} continue
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL" && [driven_by_port $d_net $::env(RESET_PORTS)]} {
        lappend kept [$inst getName]
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__sdf${kind}_$size]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $block "${name}_q"]
        [$scan_flop findITerm Q] connect $q_net
        dict set nets Q $q_net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept: $kept"
if {[llength $kept] != [llength $::env(RESET_PORTS)]} {
    error "expected one first stage for each of $::env(RESET_PORTS)"
}
global_connect

write_stage 6_scan_swap
