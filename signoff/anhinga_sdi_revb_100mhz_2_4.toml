# Sign-off of anhinga_sdi release 2.4 rev B: the change of release 1.3 made as an ECO on 2.3 rev B's
# routed layout

# The grade's limits, and 2.3 rev B's supply feed points, which the ECO leaves as they are
include = ["signoff/anhinga_sdi_100mhz.limits.toml", "signoff/anhinga_sdi_revb_100mhz_2_3.feeds.toml"]
design = "build/grade_2_4/src/design.json"

# axi_clk is divided 2:1 from core_clk's source with rising edges together, so the two are in phase.
related_clocks = [["core_clk", "axi_clk"]]

# The 2.4 RTL synthesized with the grade's settings, and rev B's layout
[files]
synth = "build/grade_2_4/synth/anhinga_sdi.v"
def = "build/grade_revb_2_4/anhinga_sdi.routed.def"
gds = "build/grade_revb_2_4/anhinga_sdi.gds"

# The committed feed points against those written from this layout
[[rebuilt]]
committed = "signoff/anhinga_sdi_revb_100mhz_2_3.feeds.toml"
built = "build/grade_revb_2_4/anhinga_sdi.feeds.toml"

# Rev B holds 2.4 rev A's logic, pins and pin order. Both revisions take the same change, each on its
# own 2.3 layout. The project's own pin comparison holds the pins to 2.1 rev B's as well.
[frozen]
start = "build/grade_2_4/anhinga_sdi.routed.def"
keep = ["logic", "pins", "pin_order"]
except = ["dec_*"]
reason = "the south pins move north by the strip with the south edge, keeping their x, shape and order"

# Rev B's own targets: 2.1 rev B's outline (rev A's 2,852.46 x 1,411.68 um less the 27.2 um strip),
# at most a third of 2.4 rev A's 27,911 placed instances (fill aside) moved, at least 2.0's setup
# slack, and 2.2 rev B's power with 0.2 mW more, as for rev A
[[goal]]
figure = "die_area_um2"
max = 3949174

[[goal]]
figure = "cells_moved"
max = 9303

[[goal]]
figure = "power_mw"
max = 88.3

[[goal]]
figure = "setup_slack_ns"
min = 0.431

[[goal]]
figure = "nets_rerouted"

# The flow's run-time LEF, and release 1.1's estimated Liberty, which adds a rising-edge arc to dout0,
# so that the read capture's hold is timed against the SRAM's rising edge
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "build/eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, below what any cell of the kit drives; the SDC's 0.75 ns bound holds them instead"

# The project's own test budgets: 40% of the period of each port's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
stages = 2
reason = "each reset port reaches only its own two-flop reset_sync, asserted and released on its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset port bypasses its synchronizer and is held inactive while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; functional mode holds scan off"

# Structure of the final netlist. Port 1 of every SRAM is tied off (csb1 and clk1 high, addr1 low)
# and dout1 is left open. They need no entry: a tied pin counts as driven, and only the block's own
# ports can be constant outputs or unread inputs.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and the protection type is ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field lies above bit 15, so the upper half of the write data is never stored"
