# Resistance of each via cut layer, read from a technology LEF of the kit (its RESISTANCE for one cut)
# and set on the database's technology, as sign-off's extraction does. The flow's technology LEF gives
# the cut layers no resistance, so an extraction without this counts every via as a short.

# Returns the layers set, as a flat list of name and ohms. A cut layer of the database that the LEF
# gives no resistance stops the caller, since its vias would then count as shorts.
proc set_cut_resistances {lef} {
    set in [open $lef]
    set text [read $in]
    close $in
    set ohms [dict create]
    set layer ""
    set cut 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set ohms $layer $value
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    set tech [ord::get_db_tech]
    set set_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set name [$layer getName]
        # The first cut layer joins the cells' local interconnect to metal 1 inside the cells' own views.
        if {$name ni {mcon via via2 via3 via4}} continue
        if {![dict exists $ohms $name]} {
            error "$lef gives the cut layer $name no resistance"
        }
        $layer setResistance [dict get $ohms $name]
        lappend set_layers $name [dict get $ohms $name]
    }
    if {[llength $set_layers] != 10} {
        error "expected the five via layers mcon to via4 in the database, found: $set_layers"
    }
    return $set_layers
}
