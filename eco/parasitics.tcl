# Extraction of a layout whose ECO nets are not routed yet

# Signal nets with two or more pins and no wire, by name without escapes
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found [string map {\\ {}} [$net getName]]
    }
    return $found
}

# Copy of a SPEF without the named nets
proc drop_nets {source target names} {
    set dropped [dict create]
    foreach name $names {
        dict set dropped $name 1
    }
    set in [open $source]
    set out [open $target w]
    set skipping 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            set named(*$index) [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[info exists named($key)] ? $named($key) : [string map {\\ {}} $key]}]
            set skipping [dict exists $dropped $name]
        }
        if {!$skipping} {
            puts $out $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $in
    close $out
}

# Extracts one corner into spef and reads it for the timer, for the given scene or for all. Nets
# without wires are taken out of the file, so that they keep the placement estimate that the caller
# made before; the extractor would give them no wire at all. Returns how many were taken out.
proc read_routed_parasitics {corner rules spef {scene ""}} {
    set unrouted [unrouted_nets]
    define_process_corner -ext_model_index 0 $corner
    if {[llength $unrouted]} {
        extract_parasitics -ext_model_file $rules -allow_connection_faults
    } else {
        extract_parasitics -ext_model_file $rules
    }
    write_spef $spef.extracted
    drop_nets $spef.extracted $spef $unrouted
    if {$scene eq ""} {
        read_spef $spef
    } else {
        read_spef -corner $scene $spef
    }
    return [llength $unrouted]
}
