source flow/common.tcl
read_stage 6_scan_swap

# SRAM ties. Each SRAM's tied pins come in a few tight groups (wmask0 on the port-0 face, addr1 at the
# corner where that face meets the tie gap, clk1, csb1 and addr1[1:0] at the outer corner). Each group
# gets one tie cell beside the macro's edge, so that a tie gap carries one wire for each group.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set tie_cells 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set groups {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        set polarity ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_master} {
                set polarity [[$other getMTerm] getName]
            }
        }
        if {$polarity eq ""} continue
        lassign [$iterm getAvgXY] found x y
        set joined 0
        for {set index 0} {$index < [llength $groups] && !$joined} {incr index} {
            foreach member [lindex $groups $index] {
                if {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y) < 100 * $micron} {
                    lset groups $index end+1 [list $iterm $polarity $x $y]
                    set joined 1
                    break
                }
            }
        }
        if {!$joined} { lappend groups [list [list $iterm $polarity $x $y]] }
    }
    set box [$macro getBBox]
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 3 }]] / [llength $group])}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 5 * $micron : [$box yMax] + 3 * $micron}]
        set name "[$macro getName]_tie$index"
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach polarity {HI LO} {
            set pins [lmap member $group { if {[lindex $member 1] ne $polarity} continue; lindex $member 0 }]
            if {![llength $pins]} continue
            set net [odb::dbNet_create $block "${name}_[string tolower $polarity]"]
            [$tie findITerm $polarity] connect $net
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }

            # The SRAM inputs' gate area is small, so a tie wire of some length breaks the antenna
            # rule, and antenna repair would split the group. Each group's net gets its own diode.
            set diode [odb::dbInst_create $block $diode_master "${name}_[string tolower $polarity]_diode"]
            $diode setLocation [expr {$x + 2 * $micron}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            $diode setDoNotTouch 1
            $net setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        incr index
        incr tie_cells
    }
}
global_connect
puts "SRAM tie cells: $tie_cells"

# Every other tied pin gets a tie cell of its own.
repair_tie_fanout -separation 1

source flow/regions.tcl
set_placement_padding -instances $strip_cells -left 4 -right 4
set place_options {}
if {$::env(PLACE_ROUTABILITY)} {
    lappend place_options -routability_driven
}

# Routability-driven placement pushes the SRAM ties out of the margins' soft blockages, as far as the
# die's other edge, so they are held where they stand and legalized later.
set held {}
if {$::env(PLACE_ROUTABILITY)} {
    foreach inst [$block getInsts] {
        if {[regexp {_tie\d+(_(hi|lo)_diode)?$} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    puts "SRAM ties held in global placement: [llength $held]"
}
global_placement -density $::env(PLACE_DENSITY) -random_seed 1 {*}$place_options
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every endpoint constrained, no loop
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
if {[regexp -line {^Warning.*$} $setup_report problem]} {
    puts $setup_report
    error "constraints leave gaps: $problem"
}

# Every clock pin clocked, but the SRAMs' port-1 clocks, which are tied off
with_output_to_variable clock_report { check_setup -verbose -no_clock }
set unclocked [lmap line [split $clock_report "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin] || [string match */clk1 $pin]} continue
    set pin
}]
if {[llength $unclocked]} {
    puts $clock_report
    error "unclocked register pins: [lrange $unclocked 0 4]"
}

# Macros fixed, inside the core, on the manufacturing grid and clear of each other
set block [ord::get_db_block]
set grid [expr {int(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    set core [$block getCoreArea]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}]
    set clear_of_notch [expr {[$box yMax] <= ($notch_y - $margin_y) * [$block getDbUnitsPerMicron] || [$box xMax] <= ($notch_x - $margin_x) * [$block getDbUnitsPerMicron]}]
    if {!$inside || !$clear_of_notch} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin on its net, and both nets in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {vccd1 vssd1} {
    check_power_grid -net $net -floorplanning
}

write_stage 7_global_place
