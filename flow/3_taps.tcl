source flow/common.tcl
read_stage 2_macros

# Rows are cut 2 um around each macro, which is its keep-out. The channels and tie gaps keep
# no rows: they carry only wires and the supply pair, and a cell there blocks the pin access that
# the crossing wires need.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2 \
    -row_min_width 50

write_stage 3_taps
