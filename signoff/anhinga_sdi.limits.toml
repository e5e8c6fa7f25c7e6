# Anhinga-SDI sign-off limits, from the specification's targets.
# Rev B's configuration includes this file unchanged; its own targets are its own.

kind = "block"
kit = "sky130hd"

# Ceiling on the synthesized netlist: twice the 37,000 cells planned.
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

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
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "rng_*"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 5.3]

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

# Outline at the specification's 42% utilization: the macros (2,276,304 um2), the cells with the
# tree and repair allowance over 0.42 (264,000 / 0.42 = 628,600 um2), the die margin ring, and the
# ranging unit's notch as the frozen floorplan offers it (2,149.6 x 429.8 um), with room for a few
# thousand um2 of cells more. The figure is the bounding box, so the notch is counted.
[[goal]]
figure = "die_area_um2"
max = 3870000
