{
  "top": "mactan",
  "files": [
    "rtl/mactan_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_ahb.sv",
    "rtl/bridge_core.sv",
    "rtl/chain_master.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/correlator.sv",
    "rtl/history_ram.sv",
    "rtl/history_stream.sv",
    "rtl/lane_blocks.sv",
    "rtl/lane_chain.sv",
    "rtl/lane_correction.sv",
    "rtl/lane_feed.sv",
    "rtl/lane_registers.sv",
    "rtl/lane_samples.sv",
    "rtl/lane_slicer.sv",
    "rtl/mactan.sv",
    "rtl/mactan_lane.sv",
    "rtl/realign_shifter.sv",
    "rtl/reset_control.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/section.sv",
    "rtl/section_adapt.sv",
    "rtl/section_loop.sv",
    "rtl/section_powers.sv",
    "rtl/section_registers.sv",
    "rtl/section_sums.sv",
    "rtl/section_values.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9788,
      "target_ns": 0.979
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mactan_tb",
    "files": [
      "tb/mactan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +case=workload +seed=3",
      "+test=registers",
      "+test=reset_core +seed=5",
      "+test=reset_ahb +seed=7",
      "+test=reset_both +seed=11",
      "+test=adapt",
      "+test=correlator",
      "+test=correlator_change",
      "+test=history",
      "+test=saturation",
      "+test=scan +case=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mactan_model.py",
  "macros": [
    "fakeregfile_64x64",
    "mactan_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mactan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
