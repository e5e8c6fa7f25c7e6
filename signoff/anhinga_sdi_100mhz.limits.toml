# Anhinga-SDI 100 MHz grade sign-off limits, from the specification's targets for the grade.
# The grade is the released function at a faster clock, in rev A's outline and pins.

kind = "block"
kit = "sky130hd"

# Ceiling on the synthesized netlist: twice the 37,000 cells planned.
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Each SRAM at the 75 MHz grade's 4 mW scaled with the clock (4 x 100 / 75), rounded up
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.4

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode: the 75 MHz grade's external delays scaled with the period
# (slot 45%, AXI and irq 45%, dec 40%, rng 36% of their clock's period), rounded up

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "rng_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Drivers and loads, every port in both modes

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Throughput and marker-detect latency, from the bench's sustained workload

[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_marker_latency_cycles"
max = 9

[[goal]]
figure = "marker_latency_spread_cycles"
value = "bench_max_marker_latency_cycles - bench_min_marker_latency_cycles"
max = 0

# Outline at the specification's 42% utilization, the same goal and derivation as the 75 MHz
# limits. The grade is laid out in rev A's outline, so this goal is met or open as rev A's is.
[[goal]]
figure = "die_area_um2"
max = 3870000
