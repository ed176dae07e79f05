{
  "top": "vardar_ddnp",
  "files": [
    "rtl/ddnp_clock_gate.sv",
    "rtl/ddnp_reset_sync.sv",
    "rtl/ddnp_sram_2048x39.sv",
    "rtl/ddnp_regfile_32x46.sv",
    "rtl/ddnp_secded_encode.sv",
    "rtl/ddnp_secded_decode.sv",
    "rtl/ddnp_packet_decoder.sv",
    "rtl/ddnp_capture.sv",
    "rtl/ddnp_sample_memory.sv",
    "rtl/ddnp_decision_memory.sv",
    "rtl/ddnp_retrainer_lfsr.sv",
    "rtl/ddnp_retrainer_fetch.sv",
    "rtl/ddnp_retrainer_error.sv",
    "rtl/ddnp_retrainer_update.sv",
    "rtl/ddnp_retrainer.sv",
    "rtl/ddnp_parameter_store.sv",
    "rtl/ddnp_lane_fetch.sv",
    "rtl/ddnp_lane_branch_metric.sv",
    "rtl/ddnp_lane_acs.sv",
    "rtl/ddnp_lane_sova.sv",
    "rtl/ddnp_lane_llr_buffer.sv",
    "rtl/ddnp_lane.sv",
    "rtl/ddnp_retry_control.sv",
    "rtl/ddnp_llr_output.sv",
    "rtl/ddnp_passthrough.sv",
    "rtl/vardar_ddnp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vardar_ddnp_tb",
    "files": [
      "model/ddnp_model_pkg.sv",
      "tb/ddnp_tb_pkg.sv",
      "tb/ddnp_tb_bus.sv",
      "tb/vardar_ddnp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=capture +seed=3",
      "+test=backpressure +seed=4",
      "+test=commands +seed=5",
      "+test=reset_compute +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=ecc +seed=8",
      "+test=lengths +seed=9",
      "+test=convergence +seed=10",
      "+test=abort +seed=11",
      "+test=reset_edges +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddnp_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retry_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
