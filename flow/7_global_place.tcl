source flow/common.tcl
read_stage 6_scan_swap

# One tie cell for each tied pin, so that the SRAMs' tied pins in every strip get their own
repair_tie_fanout -separation 1

source flow/regions.tcl
global_placement -density $::env(PLACE_DENSITY) -random_seed 1

# Every endpoint constrained, every clock pin clocked, no loop
with_output_to_variable setup_report { check_setup -verbose }
if {[regexp -line {^Warning.*$} $setup_report problem]} {
    puts $setup_report
    error "constraints leave gaps: $problem"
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
