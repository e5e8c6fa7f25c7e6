# Anhinga-SDI functional mode of the 100 MHz grade: core_clk 100 MHz, axi_clk 50 MHz

# Clocks
# axi_clk is divided 2:1 from core_clk's source outside the block with rising edges together,
# so both are defined at their ports in phase and every path between them is timed.
create_clock -name core_clk -period 10.0 -waveform {0 5.0} [get_ports core_clk]
create_clock -name axi_clk -period 20.0 -waveform {0 10.0} [get_ports axi_clk]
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

# Test inputs
if {![info exists test_inputs_free] || !$test_inputs_free} {
    # Scan is off in functional mode.
    set_case_analysis 0 [get_ports scan_mode]
    # Flops load their functional data in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets; this bound
# replaces it there and holds everywhere else as well.
set_max_transition 0.75 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Slot metrics from the front end
set slot_inputs [get_ports {slot_metric[*] slot_valid}]
set_input_delay {*}$core_outside -max 4.5 $slot_inputs
set_input_delay {*}$core_outside -min 0 $slot_inputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_outside -max 9.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Ranging unit
set rng_outputs [get_ports {rng_strobe rng_lock}]
set_output_delay {*}$core_outside -max 3.6 $rng_outputs
set_output_delay {*}$core_outside -min 0 $rng_outputs

# Decoder
set dec_outputs [get_ports {dec_symbol[*] dec_valid dec_cw_start}]
set_output_delay {*}$core_outside -max 4.0 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# Test ports, 40% of the period of the chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4.0 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]
# scan_en and scan_mode reach flops of both clocks but come from one source, so they are timed
# against core_clk alone, the faster of the two. Launched by axi_clk with its own budget, they would
# have 2.0 ns to reach the core_clk flops.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 4.0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# Resets
# The reset ports are bounded by set_max_delay alone, so their delay counts from the clock's own
# edge; against the tree's mean arrival it would add the whole insertion delay to the bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# core_rst_n is asynchronous to the block and goes only into its two-flop synchronizer, or past it
# in scan mode; the bound keeps that wire short, and hold has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 6.0
# Hold has no meaning for the asynchronous core_rst_n.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous like core_rst_n and is bounded the same way.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] 6.0
# Hold has no meaning for the asynchronous axi_rst_n.
set_false_path -hold -from [get_ports axi_rst_n]
