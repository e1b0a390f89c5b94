{
  "top": "nle",
  "files": [
    "rtl/nle_pkg.sv",
    "rtl/nle_clock_gate.sv",
    "rtl/nle_sram_128x64.sv",
    "rtl/nle_sample_delay.sv",
    "rtl/nle_slice_column.sv",
    "rtl/nle_slice_multiply.sv",
    "rtl/nle_slice_coefficient.sv",
    "build/revision_2/rtl/nle_slice_output.sv",
    "rtl/nle_slice.sv",
    "rtl/nle_sync.sv",
    "rtl/nle_reset_sync.sv",
    "rtl/nle_resets.sv",
    "rtl/nle_cfg_handler.sv",
    "rtl/nle_revision.sv",
    "rtl/nle_regfile.sv",
    "build/revision_2/rtl/nle_config.sv",
    "rtl/nle_sram_64x256.sv",
    "rtl/nle_sram_64x28.sv",
    "rtl/nle_neighbor.sv",
    "rtl/nle_window.sv",
    "rtl/nle_sample_pipeline.sv",
    "rtl/nle_lane.sv",
    "rtl/nle_output.sv",
    "rtl/nle_coef_store.sv",
    "rtl/nle_snapshot.sv",
    "rtl/nle_lms_regressor.sv",
    "rtl/nle_lms.sv",
    "rtl/nle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nle_tb",
    "files": [
      "build/revision_2/tb/nle_model.sv",
      "build/revision_2/tb/nle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=latency +seed=3",
      "+test=neighbors +seed=4",
      "+test=saturation +seed=5",
      "+test=rounding +seed=6",
      "+test=decimation +seed=7",
      "+test=coefficients +seed=8",
      "+test=review +seed=9",
      "+test=registers +seed=10",
      "+test=errscale +seed=11",
      "+test=revision +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revision_2/tb/nle_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "nle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nle_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
