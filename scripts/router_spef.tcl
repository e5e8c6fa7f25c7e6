# Parasitics of a routed database at one corner by the router's own extractor, as the ECO stage on
# routed wires extracts them, and optionally with the kit's via cut resistances

set_thread_count 4
read_db $::env(EXTRACT_DB)

set cut_lef [expr {[info exists ::env(EXTRACT_CUT_LEF)] ? $::env(EXTRACT_CUT_LEF) : ""}]
if {$cut_lef ne ""} {
    source [file join [file dirname [info script]] cut_resistance.tcl]
    puts "via cut resistances: [set_cut_resistances $cut_lef]"
} else {
    puts "via cut resistances: none"
}

# A net with two or more pins and no wire would be left out of the file, so none may be found.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets have no wire"
}

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
