{
  "top": "dipper_siel",
  "files": [
    "rtl/dipper_pkg.sv",
    "rtl/dipper_candidate_queue.sv",
    "rtl/dipper_channel.sv",
    "rtl/dipper_channel_regs.sv",
    "rtl/dipper_clock_gate.sv",
    "rtl/dipper_config.sv",
    "rtl/dipper_deskew.sv",
    "rtl/dipper_detect.sv",
    "rtl/dipper_edge_output.sv",
    "rtl/dipper_edge_skid.sv",
    "rtl/dipper_fifo.sv",
    "rtl/dipper_formatter.sv",
    "rtl/dipper_ingress.sv",
    "rtl/dipper_lane.sv",
    "rtl/dipper_lane_estimate.sv",
    "rtl/dipper_lane_mac.sv",
    "rtl/dipper_lane_normalise.sv",
    "rtl/dipper_lane_recip.sv",
    "rtl/dipper_lane_update.sv",
    "rtl/dipper_link_master.sv",
    "rtl/dipper_link_pipe.sv",
    "rtl/dipper_merge.sv",
    "rtl/dipper_rec_gate.sv",
    "rtl/dipper_record_store.sv",
    "rtl/dipper_reg_bridge.sv",
    "rtl/dipper_reg_port.sv",
    "rtl/dipper_reset_pipe.sv",
    "rtl/dipper_reset_sync.sv",
    "rtl/dipper_result_queue.sv",
    "rtl/dipper_revision.sv",
    "rtl/dipper_rf_128x64.sv",
    "rtl/dipper_siel.sv",
    "rtl/dipper_skid_buffer.sv",
    "rtl/dipper_sram_256x64.sv",
    "rtl/dipper_sram_64x256.sv",
    "rtl/dipper_stream_slice.sv",
    "rtl/dipper_sync.sv",
    "rtl/dipper_window_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dipper_siel_tb",
    "files": [
      "tb/dipper_coef_pkg.sv",
      "tb/dipper_model_pkg.sv",
      "tb/dipper_stim_pkg.sv",
      "tb/dipper_siel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,order,sparse,boundaries,queue,writes",
      "+test=random,partial +coefficients=perturbed",
      "+test=stall,core_reset,reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dipper_model_pkg.sv",
  "macros": [
    "dipper_channel",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dipper_siel.sdc"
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
