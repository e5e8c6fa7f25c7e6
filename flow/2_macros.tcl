source flow/common.tcl
read_stage 1_floorplan

# Eight SRAMs in four columns of two: one bank per column, the high word above. Both rows turn their
# port-0 edge to the central strip (upper R0, lower MX), and columns 1 and 3 are mirrored in x so
# that the pairs 0-1 and 2-3 abut on their port-1 edges.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp $::env(MACRO_BANK_PATTERN) $name -> bank]} {
        error "macro $name: no bank number in its name (MACRO_BANK_PATTERN)"
    }
    set high [regexp $::env(MACRO_HIGH_PATTERN) $name]
    set x [lindex $column_x $bank]
    set y [expr {$high ? $upper_row_y : $lower_row_y}]
    set orientation [lindex {MX R0 R180 MY} [expr {2 * ($bank % 2) + $high}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round($x * [$block getDbUnitsPerMicron]) || [$box yMin] != round($y * [$block getDbUnitsPerMicron])} {
        error "macro $name is not at its place: [$box xMin] [$box yMin]"
    }
    puts "macro $name: bank $bank [expr {$high ? "high" : "low"}] word at $x $y $orientation"
    incr placed
}
if {$placed != 8} {
    error "placed $placed SRAMs, not 8"
}

set micron [$block getDbUnitsPerMicron]

# Soft blockages keep global placement out of the side channels and tie gaps, which have room only
# for the wires, the straps and the few cells that repair and legalization put there.
set core [$block getCoreArea]
foreach row_y [list $lower_row_y $upper_row_y] {
    set edges [list [$core xMin]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {abs([$box yMin] - round($row_y * [$block getDbUnitsPerMicron])) > 10} continue
        lappend edges [$box xMin] [$box xMax]
        set low [$box yMin]
        set high [$box yMax]
    }
    lappend edges [$core xMax]
    set edges [lsort -integer $edges]
    foreach {left right} $edges {
        set blockage [odb::dbBlockage_create $block $left $low $right $high]
        $blockage setSoft
    }
}

# Tie gaps. Each gap carries only the tie wires of the port-1 pins that face it, so met2 and met4 are
# obstructed along it, 15 um clear of those pins; the router would otherwise take the arm's wires to
# the strip down the nearest gap, which has room for a dozen.
set met2 [[ord::get_db_tech] findLayer met2]
set met4 [[ord::get_db_tech] findLayer met4]
set clearance [expr {round(15.0 * $micron)}]
set obstructions 0
foreach left_macro [$block getInsts] {
    if {![[$left_macro getMaster] isBlock]} continue
    set left_box [$left_macro getBBox]
    foreach right_macro [$block getInsts] {
        if {![[$right_macro getMaster] isBlock]} continue
        set right_box [$right_macro getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap <= 0 || $gap > round(10.0 * $micron) || [$right_box yMin] != [$left_box yMin]} continue
        set spans {}
        foreach macro [list $left_macro $right_macro] edge [list [$left_box xMax] [$right_box xMin]] {
            foreach iterm [$macro getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                if {abs([$pin xMax] - $edge) < $micron || abs([$pin xMin] - $edge) < $micron} {
                    lappend spans [list [expr {[$pin yMin] - $clearance}] [expr {[$pin yMax] + $clearance}]]
                }
            }
        }
        set bottom [$left_box yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                foreach layer [list $met2 $met4] {
                    odb::dbObstruction_create $block $layer [$left_box xMax] $bottom [$right_box xMin] $low
                }
                incr obstructions
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < [$left_box yMax]} {
            foreach layer [list $met2 $met4] {
                odb::dbObstruction_create $block $layer [$left_box xMax] $bottom [$right_box xMin] [$left_box yMax]
            }
            incr obstructions
        }
    }
}
puts "tie gap obstructions: $obstructions"

# East of the west arm the north margin holds only the upper row's tie cells.
set margin_bottom [expr {round(($upper_row_y + 416.54 + 2.0) * $micron)}]
set arm_east [expr {round(($notch_x - $margin_x + 10.0) * $micron)}]
set blockage [odb::dbBlockage_create $block $arm_east $margin_bottom [$core xMax] [expr {round(($notch_y - $margin_y) * $micron)}]]
$blockage setSoft

# Rev B's strip stays clear in global placement, so that its cut moves as few cells as possible. A
# layout whose lower row stands in the strip has no rev B, and the tie cells below that row need it.
if {$lower_row_y >= $margin_y + $revb_strip} {
    set revb_top [expr {round(($margin_y + $revb_strip) * $micron)}]
    set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $revb_top]
    $blockage setSoft
}

write_stage 2_macros
