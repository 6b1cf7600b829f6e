{
  "top": "honshu_shd",
  "files": [
    "rtl/shd_back_end.sv",
    "rtl/shd_basis.sv",
    "rtl/shd_clock_gate.sv",
    "rtl/shd_codebook.sv",
    "rtl/shd_color_queue.sv",
    "rtl/shd_decoder.sv",
    "rtl/shd_front_end.sv",
    "rtl/shd_lane.sv",
    "rtl/shd_lane_array.sv",
    "rtl/shd_record_queue.sv",
    "rtl/shd_reg_bridge.sv",
    "rtl/shd_regs.sv",
    "rtl/shd_reset_sync.sv",
    "rtl/shd_residual_buffer.sv",
    "rtl/shd_revision.sv",
    "rtl/shd_sequencer.sv",
    "rtl/shd_sram_256x128.sv",
    "rtl/shd_sram_256x64.sv",
    "rtl/shd_sync.sv",
    "rtl/shd_sync_inverted.sv",
    "rtl/honshu_shd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "honshu_shd_tb",
    "files": [
      "tb/honshu_shd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=11 +stall=75",
      "+test=format +seed=3",
      "+test=chunks +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=bridge_reset +seed=7 +hclk_ns=2.6 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_edge +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=registers +seed=9 +hclk_ns=2.6 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=idle +seed=10 +also=error",
      "+test=decode +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_gaussian",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
