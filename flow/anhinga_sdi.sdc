# Constraints for placement and repair: functional mode with scan_en and scan_mode left free, so
# that the shift paths get hold repair too. Sign-off holds each mode by case analysis instead.
set test_inputs_free 1
source constraints/func.sdc

# scan_en and scan_mode change only between shift and capture, under the 25 MHz test clock, so
# their setup into core_clk registers is timed over three periods (40 ns).
set_multicycle_path -setup -end 3 -from [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
# Both are held steady for several test clock periods around every change, so their hold, and the
# removal of the resets that scan_mode switches, have no meaning here; sign-off holds them constant.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
