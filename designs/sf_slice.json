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
    "top": "argus_sf_tb",
    "files": [
      "rtl/sf_sync.sv",
      "rtl/sf_reset_sync.sv",
      "rtl/sf_link_stage.sv",
      "rtl/sf_req_queue.sv",
      "rtl/sf_req_xbar.sv",
      "rtl/sf_rsp_buffer.sv",
      "rtl/sf_rsp_xbar.sv",
      "rtl/sf_rsp_queue.sv",
      "rtl/sf_counters.sv",
      "rtl/sf_regs.sv",
      "rtl/argus_sf.sv",
      "tb/sf_ref_model.sv",
      "tb/argus_sf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=full_load +seed=1",
      "+test=idle +seed=1",
      "+test=quarter +seed=1",
      "+test=latency +seed=1",
      "+test=random_backpressure +seed=1",
      "+test=hazards +seed=3",
      "+test=far_stream +seed=1",
      "+test=isolated +seed=2",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6",
      "+test=registers +seed=7"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6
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
