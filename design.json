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
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anhinga_sdi_tb",
    "files": [
      "tb/anhinga_sdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload +registers_workload=706/1/24/0/0/0/0 +taps=32",
      "+case=offset_0,offset_1,offset_4,offset_5,offset_19 +registers_offset_0=006/1/9/0/0/0/0 +registers_offset_1=106/1/9/0/0/0/0 +registers_offset_4=406/1/9/0/0/0/0 +registers_offset_5=506/1/9/0/0/0/0 +registers_offset_19=1306/1/9/0/0/0/0 +taps=32",
      "+case=erasures +axi_reset_at=3001 +registers_erasures=306/5/8/1/0/0/0 +taps=32",
      "+case=noise +registers_noise=606/9/10/0/0/10/187 +taps=32",
      "+case=relock +registers_relock=d06/7/19/3/1/0/0 +taps=32",
      "+case=straddle +lock_offset=1 +registers_straddle=106/1/4/0/0/0/0 +taps=32",
      "+case=branches +core_reset_at=5950 +taps=32",
      "+test=framing,banks",
      "+test=lock,scores",
      "+test=overflow,candidates",
      "+test=registers",
      "+test=resets,scan +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/anhinga_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
