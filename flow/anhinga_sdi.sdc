# Constraints for placement and repair: functional mode with scan_en and scan_mode left free, so
# that the shift paths get hold repair too. Sign-off holds each mode by case analysis instead.
set test_inputs_free 1
source constraints/func.sdc

# scan_en and scan_mode change only between shift and capture, under the 25 MHz test clock, so
# their setup is timed over three core_clk periods (40 ns) and their hold at the launching edge.
set_multicycle_path -setup 3 -from [get_ports {scan_en scan_mode}]
# See the setup multicycle above.
set_multicycle_path -hold 2 -from [get_ports {scan_en scan_mode}]
