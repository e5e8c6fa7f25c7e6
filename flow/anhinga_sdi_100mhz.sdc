# Constraints for placement and repair: functional mode with scan_en and scan_mode left free, so that
# the shift paths get hold repair, scan_en's transition is timed, and the reset paths that scan mode
# switches past the synchronizers are built to their bound. Both are timed at the functional clock,
# which is stricter than the test clock.
set test_inputs_free 1
source constraints/func_100mhz.sdc
