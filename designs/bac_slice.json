{
  "top": "bac_slice",
  "files": [
    "rtl/bac_pkg.sv",
    "rtl/bac_slice_ecc_pkg.sv",
    "rtl/bac_slice.sv",
    "rtl/bac_slice_admit.sv",
    "rtl/bac_slice_dequeue.sv",
    "rtl/bac_slice_ecc_check.sv",
    "rtl/bac_slice_ecc_encode.sv",
    "rtl/bac_slice_enqueue.sv",
    "rtl/bac_slice_forward.sv",
    "rtl/bac_slice_init.sv",
    "rtl/bac_slice_match.sv",
    "rtl/bac_slice_prepare.sv",
    "rtl/bac_slice_update.sv",
    "rtl/bac_sram_1r1w.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bac_top_tb",
    "files": [
      "rtl/bac_top.sv",
      "rtl/bac_top_arbiter.sv",
      "rtl/bac_top_bucket.sv",
      "rtl/bac_top_clocking.sv",
      "rtl/bac_top_config.sv",
      "rtl/bac_top_deq_order.sv",
      "rtl/bac_top_deq_steer.sv",
      "rtl/bac_top_enq_steer.sv",
      "rtl/bac_top_lane.sv",
      "rtl/bac_top_pool.sv",
      "rtl/bac_top_registers.sv",
      "rtl/bac_top_return.sv",
      "rtl/bac_top_statistics.sv",
      "rtl/bac_top_threshold.sv",
      "rtl/bac_top_timestamp.sv",
      "rtl/bac_sram_sp.sv",
      "rtl/bac_clock_gate.sv",
      "tb/bac_model_pkg.sv",
      "tb/bac_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hammer",
      "+test=pools",
      "+test=spill",
      "+test=registers",
      "+test=ecc",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=age",
      "+test=order",
      "+test=random +seed=3",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bac_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bac_slice/config.mk",
    "sdc": [
      "constraints/bac_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
