# Signal nets with a wire segment inside any of the boxes {x0 y0 x1 y1}, in database units, less a
# dict of names to skip
proc nets_through {boxes skip} {
    set found [dict create]
    set decoder [odb::dbWireDecoder]
    set margin [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set previous ""
        set hit 0
        while {!$hit && [set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$code in $starts} {
                set previous ""
                continue
            }
            if {$code ni $points} continue
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous eq ""} { set previous $point }
            set x0 [expr {min([lindex $point 0], [lindex $previous 0]) - $margin}]
            set x1 [expr {max([lindex $point 0], [lindex $previous 0]) + $margin}]
            set y0 [expr {min([lindex $point 1], [lindex $previous 1]) - $margin}]
            set y1 [expr {max([lindex $point 1], [lindex $previous 1]) + $margin}]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    set hit 1
                    break
                }
            }
            set previous $point
        }
        if {$hit} { dict set found [$net getName] $net }
    }
    return $found
}
