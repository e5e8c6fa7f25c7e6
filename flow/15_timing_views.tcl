# Timing model of the routed block at one corner

source flow/common.tcl
set_thread_count 4

# One corner per session, so that no other corner's clock-to-output leaks into the model
set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)

# Functional constraints with the built tree
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics as sign-off extracts them, read after the SDC because its port loads change the clock nets
read_spef $::env(VIEW_SPEF)

# Drivers left without parasitics, for the log. Only nets without wire (unread SRAM outputs, ties
# and loads kept for antennas) are expected there, and the hand-off check holds the SPEF to the DEF.
report_parasitic_annotation

write_timing_model -library_name ${top}_$corner $::env(VIEW_LIB)
