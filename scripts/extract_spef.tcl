# Parasitics of a routed layout at one corner, extracted from its DEF as sign-off extracts them: the
# corner's rules and the kit's via cut resistances

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source [file join [file dirname [info script]] cut_resistance.tcl]
set cuts [set_cut_resistances $::env(EXTRACT_CUT_LEF)]
puts "via cut resistances: $cuts"

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
