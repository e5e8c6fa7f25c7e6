# Sign-off of anhinga_sdi release 1.3, rev B: the change of release 1.3 made as an ECO on release
# 1.2's rev B routed layout

# The same limits as rev A, and the supply feed points that make revb-supply-feeds writes from rev B's layout
include = ["signoff/anhinga_sdi.limits.toml", "signoff/anhinga_sdi_revb.feeds.toml"]
design = "build/eco_1_3/src/design.json"

# axi_clk is divided 2:1 from core_clk's source with rising edges together, so the two are in phase.
related_clocks = [["core_clk", "axi_clk"]]

# The 1.3 RTL synthesized again, and rev B's layout
[files]
synth = "build/eco_1_3/synth/anhinga_sdi.v"
def = "build/revb_1_3/anhinga_sdi.routed.def"
gds = "build/revb_1_3/anhinga_sdi.gds"

# The committed feed points against those written from this layout
[[rebuilt]]
committed = "signoff/anhinga_sdi_revb.feeds.toml"
built = "build/revb_1_3/anhinga_sdi_revb.feeds.toml"

# Rev B holds rev A's logic, pins and pin order. Both revisions take the same change, each on its
# own 1.2 layout.
[frozen]
start = "build/eco_1_3/anhinga_sdi.routed.def"
keep = ["logic", "pins", "pin_order"]
except = ["dec_*"]
reason = "the south pins move north by the strip with the south edge, keeping their x, shape and order"

# Rev B's own targets: the decoder gets the whole strip (rev A's 2,852.46 x 1,411.68 um less
# 27.2 um), and at most a third of 1.3 rev A's 26,498 placed instances (fill aside) move.
[[goal]]
figure = "die_area_um2"
max = 3949174

[[goal]]
figure = "cells_moved"
max = 8832

[[goal]]
figure = "nets_rerouted"

# The flow's run-time LEF, and the ECO's estimated Liberty, which adds a rising-edge arc to dout0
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
sdc = ["constraints/func.sdc"]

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

# Structure of the final netlist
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
