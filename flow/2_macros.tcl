source flow/common.tcl
read_stage 1_floorplan

# Eight SRAMs in four columns of two: one bank per column, the high word above.
# Every macro is MX, so din0, wmask0 and addr0 face north and dout1 faces south.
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
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    puts "macro $name: bank $bank [expr {$high ? "high" : "low"}] word at $x $y MX"
    incr placed
}
if {$placed != 8} {
    error "placed $placed SRAMs, not 8"
}

set micron [$block getDbUnitsPerMicron]

# Soft blockages keep global placement out of the side channels, which have room only for the
# wires, the straps and the few cells that repair and legalization put there.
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

# The north strip east of the west arm carries only the upper row's write bus. Global placement
# would spread the window into it, and the wires back to the arm then crowd the notch corner.
set strip_bottom [expr {round(($upper_row_y + 416.54 + 2.0) * $micron)}]
set arm_east [expr {round(($notch_x - $margin_x + 10.0) * $micron)}]
set blockage [odb::dbBlockage_create $block $arm_east $strip_bottom [$core xMax] [expr {round(($notch_y - $margin_y) * $micron)}]]
$blockage setSoft

# Rev B's strip stays clear in global placement, so that its cut moves as few cells as possible.
set revb_top [expr {round(($margin_y + $revb_strip) * $micron)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $revb_top]
$blockage setSoft

write_stage 2_macros
