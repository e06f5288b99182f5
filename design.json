{
  "top": "vsr_top",
  "files": [
    "rtl/vsr_sync.sv",
    "rtl/vsr_reset_sync.sv",
    "rtl/vsr_cdc_word.sv",
    "rtl/vsr_clock_gate.sv",
    "rtl/vsr_clock_mux.sv",
    "rtl/vsr_sram.sv",
    "rtl/vsr_mac.sv",
    "rtl/vsr_lane.sv",
    "rtl/vsr_correlator.sv",
    "rtl/vsr_search.sv",
    "rtl/vsr_gather.sv",
    "rtl/vsr_blender.sv",
    "rtl/vsr_loader.sv",
    "rtl/vsr_seq.sv",
    "rtl/vsr_result.sv",
    "rtl/vsr_regs.sv",
    "rtl/vsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsr_tb",
    "files": [
      "tb/vsr_tb_pkg.sv",
      "tb/vsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=errors",
      "+test=framing",
      "+test=recovery",
      "+test=lost_mark"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vsr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vsr_flow.sdc",
      "constraints/vsr_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
