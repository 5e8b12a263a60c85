{
  "top": "pincer_cpr",
  "files": [
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/rf_2p_32x46.sv",
    "rtl/cpr_input.sv",
    "rtl/cpr_hilbert.sv",
    "rtl/cpr_nco.sv",
    "rtl/cpr_mixer.sv",
    "rtl/cpr_phase_lane.sv",
    "rtl/cpr_min_tree.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_loop_filter.sv",
    "rtl/cpr_symbol_delay.sv",
    "rtl/cpr_derotate.sv",
    "rtl/cpr_ahb_regs.sv",
    "rtl/cpr_cdc.sv",
    "rtl/pincer_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "pincer_cpr_tb",
    "files": [
      "tb/pincer_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pullin_pos",
      "+test=pullin_neg",
      "+test=gaps",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=config",
      "+test=ahb",
      "+test=slips",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
