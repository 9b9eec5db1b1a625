{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_64x256.sv",
    "rtl/sf_slice_queue.sv",
    "rtl/sf_hash.sv",
    "rtl/sf_slice_ctrl.sv",
    "rtl/sf_merge.sv",
    "rtl/sf_probe.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=full_load +seed=1",
      "+test=lookup_stream +seed=2",
      "+test=update_stream +seed=3",
      "+test=same_set +seed=4",
      "+test=random_backpressure +seed=5",
      "+test=early_requests +seed=6",
      "+test=reset_mid_traffic +seed=7",
      "+test=init_timing +seed=8",
      "+test=isolated +seed=9",
      "+test=every_bucket +seed=10",
      "+test=random_resets +seed=11",
      "+test=response_stall +seed=12"
    ],
    "timescale": "1ns/1ps",
    "seconds": 0.11
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/sf_slice.func.sdc"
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
