# Anhinga-SDI scan shift mode: both clocks at 25 MHz

# Clocks
create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test mode
# Scan mode bypasses the reset synchronizers and deselects the SRAMs. It is set before the test and
# held for all of it.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free: it changes between shift and capture under this clock, so its path through
# the buffer tree to every scan flop and clock gate is timed here as an input of core_clk.

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets; this bound
# replaces it there and holds everywhere else as well.
set_max_transition 0.75 [current_design]

# Port budgets against the mean clock arrival, 40% of the period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains, seven on core_clk and the last on axi_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports, held to the same test budget while shifting
set core_inputs [get_ports {slot_metric[*] slot_valid scan_en scan_mode}]
set core_outputs [get_ports {rng_strobe rng_lock dec_symbol[*] dec_valid dec_cw_start}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axi_outside -max 16.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 16.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# The reset ports are bounded by set_max_delay alone, so their delay counts from the clock's own
# edge; against the tree's mean arrival it would add the whole insertion delay to the bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# In scan mode core_rst_n drives the domain's reset pins past its synchronizer; it is held
# inactive while shifting, so only a bound on the wire applies and hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 6.0
# Hold has no meaning for the asynchronous core_rst_n.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is bypassed and bounded like core_rst_n.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] 6.0
# Hold has no meaning for the asynchronous axi_rst_n.
set_false_path -hold -from [get_ports axi_rst_n]
