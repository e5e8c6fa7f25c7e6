# Abstract of the routed block for the top level

source flow/common.tcl
set_thread_count 4

read_libraries
read_db $::env(HANDOFF_DB)

# Every layer is closed over the bounding box here. flow/abstract_outline.py opens the notch and
# met5 again, which belong to the top level.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
