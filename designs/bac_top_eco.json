{
  "top": "bac_top",
  "files": [
    "build/bac_top_eco/src/rtl/bac_pkg.sv",
    "build/bac_top_eco/src/rtl/bac_slice_ecc_pkg.sv",
    "build/bac_top_eco/src/rtl/bac_slice.sv",
    "build/bac_top_eco/src/rtl/bac_slice_admit.sv",
    "build/bac_top_eco/src/rtl/bac_slice_dequeue.sv",
    "build/bac_top_eco/src/rtl/bac_slice_ecc_check.sv",
    "build/bac_top_eco/src/rtl/bac_slice_ecc_encode.sv",
    "build/bac_top_eco/src/rtl/bac_slice_enqueue.sv",
    "build/bac_top_eco/src/rtl/bac_slice_forward.sv",
    "build/bac_top_eco/src/rtl/bac_slice_init.sv",
    "build/bac_top_eco/src/rtl/bac_slice_match.sv",
    "build/bac_top_eco/src/rtl/bac_slice_prepare.sv",
    "build/bac_top_eco/src/rtl/bac_slice_update.sv",
    "build/bac_top_eco/src/rtl/bac_sram_1r1w.sv",
    "build/bac_top_eco/src/rtl/bac_top.sv",
    "build/bac_top_eco/src/rtl/bac_top_arbiter.sv",
    "build/bac_top_eco/src/rtl/bac_top_bucket.sv",
    "build/bac_top_eco/src/rtl/bac_top_clocking.sv",
    "build/bac_top_eco/src/rtl/bac_top_config.sv",
    "build/bac_top_eco/src/rtl/bac_top_deq_order.sv",
    "build/bac_top_eco/src/rtl/bac_top_deq_steer.sv",
    "build/bac_top_eco/src/rtl/bac_top_enq_steer.sv",
    "build/bac_top_eco/src/rtl/bac_top_lane.sv",
    "build/bac_top_eco/src/rtl/bac_top_pool.sv",
    "build/bac_top_eco/src/rtl/bac_top_registers.sv",
    "build/bac_top_eco/src/rtl/bac_top_return.sv",
    "build/bac_top_eco/src/rtl/bac_top_statistics.sv",
    "build/bac_top_eco/src/rtl/bac_top_threshold.sv",
    "build/bac_top_eco/src/rtl/bac_top_timestamp.sv",
    "build/bac_top_eco/src/rtl/bac_sram_sp.sv",
    "build/bac_top_eco/src/rtl/bac_clock_gate.sv"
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
      "build/bac_top_eco/src/tb/bac_model_pkg.sv",
      "build/bac_top_eco/src/tb/bac_top_tb.sv"
    ],
    "inc": [
      "build/bac_top_eco/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hammer",
      "+test=pools",
      "+test=spill",
      "+test=registers",
      "+test=ecc",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=age",
      "+test=order",
      "+test=random +seed=3",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bac_top_eco/src/tb/bac_model_pkg.sv",
  "macros": [
    "bac_slice",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bac_top/config.mk",
    "sdc": [
      "constraints/bac_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
