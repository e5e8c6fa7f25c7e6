{
  "top": "anhinga_sdi",
  "files": [
    "rtl/anhinga_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/slot_window.sv",
    "rtl/correlator.sv",
    "rtl/peak_select.sv",
    "rtl/lock_fsm.sv",
    "rtl/slot_aligner.sv",
    "rtl/deinterleaver.sv",
    "rtl/axi_regs.sv",
    "rtl/core_regs.sv",
    "rtl/anhinga_sdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "axi_clk", "period_ns": 26.666, "target_ns": 26.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "anhinga_sdi_tb",
    "files": ["tb/anhinga_sdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/anhinga_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
