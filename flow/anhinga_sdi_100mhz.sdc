# Constraints for placement and repair of the 100 MHz grade: functional mode with scan_en and
# scan_mode left free, as for the 75 MHz grade, so that the shift paths get hold repair, scan_en's
# transition is timed, and the reset paths that scan mode switches past the synchronizers are built
# to their bound. Both are timed at the functional clock, which is stricter than the test clock.
set test_inputs_free 1
source constraints/func_100mhz.sdc

# scan_mode is set before a test and held for all of it, and sign-off holds it by case analysis in
# both modes. It is timed from the clock edge here. With the 4.0 ns test budget, repair built
# chains of large inverters from the port to every reset pin across the SRAM field, whose wires
# overflowed the north margin by 340 tracks.
set_input_delay {*}$core_outside -max 0 [get_ports scan_mode]
