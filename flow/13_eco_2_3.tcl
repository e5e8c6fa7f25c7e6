# Timing and slew on the routed wires as sign-off extracts them, and an ECO of sizing, buffers and hold
# cells for whatever misses
source flow/common.tcl
source eco/parasitics.tcl
source eco/routed_eco.tcl
read_stage $::env(ECO_FROM) both built

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 $::env(ROUTE_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met4 0.1

# The routed wires come from OpenROAD's extraction of the routed DEF, each corner with its own rules
# and the kit's via resistances, as sign-off extracts them. The constraints are read again after
# them, because each port budget's reference pin is chosen at the clock's mean arrival when they are
# read, and read before the wires it sits 0.1 ns off at ss. The wires that the ECO itself draws can
# only be extracted by the router here, so the state after it is read that way, and a second pass
# times them on OpenROAD's extraction.
rename read_parasitics read_router_parasitics
proc read_parasitics {label} {
    if {$label ne "before"} {
        puts "ECO $label: the router's extraction of the ECO's wires"
        read_router_parasitics $label
        return
    }
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    read_constraints
    set_propagated_clock [all_clocks]
}

set stage [expr {$::env(ECO_FROM) eq "13_eco" ? "13_eco_2" : "13_eco"}]
set reports $flow_dir/reports/[string range $stage 3 end]
file mkdir $reports
routed_eco

write_stage $stage
