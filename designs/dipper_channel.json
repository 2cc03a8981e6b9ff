{
  "top": "dipper_channel",
  "files": [
    "rtl/dipper_pkg.sv",
    "rtl/dipper_candidate_queue.sv",
    "rtl/dipper_channel.sv",
    "rtl/dipper_channel_regs.sv",
    "rtl/dipper_clock_gate.sv",
    "rtl/dipper_detect.sv",
    "rtl/dipper_edge_skid.sv",
    "rtl/dipper_formatter.sv",
    "rtl/dipper_ingress.sv",
    "rtl/dipper_lane.sv",
    "rtl/dipper_lane_estimate.sv",
    "rtl/dipper_lane_mac.sv",
    "rtl/dipper_lane_normalise.sv",
    "rtl/dipper_lane_recip.sv",
    "rtl/dipper_lane_update.sv",
    "rtl/dipper_record_store.sv",
    "rtl/dipper_sram_256x64.sv",
    "rtl/dipper_sram_64x256.sv",
    "rtl/dipper_window_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dipper_channel_tb",
    "files": [
      "tb/dipper_coef_pkg.sv",
      "tb/dipper_model_pkg.sv",
      "tb/dipper_stim_pkg.sv",
      "tb/dipper_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=boundaries",
      "+test=writes",
      "+test=stall",
      "+test=bursts",
      "+test=fractions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dipper_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dipper_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
