# Shared by every stage of the flow

set flow_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)
set_thread_count 8

proc read_libraries {} {
    read_liberty $::env(CELL_LIB)
    read_liberty $::env(SRAM_LIB)
}

# Reads the constraints and fails where a query in them matches nothing.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query loose_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    foreach query $queries {
        rename $query {}
        rename loose_$query $query
    }
    if {$failed} {
        error $message
    }
}

# From the clock tree on, both corners are timed: setup at the slow one, hold at both. The SRAM has
# a typical view only, which serves both, and the constraints derate it.
proc read_corner_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB)
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(FAST_CELL_LIB)
    read_liberty -corner fast $::env(SRAM_LIB)
}

# A stage after the clock tree reads both corners and times the built tree, with the port budgets
# counted from its mean arrival.
proc read_stage {name {corners slow} {tree ideal}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::flow_dir/$name.odb
    if {$tree eq "built"} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {$tree eq "built"} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
}

# Outline figures from flow/outline.py
source $::env(OUTLINE_TCL)
