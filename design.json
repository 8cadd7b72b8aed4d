{
  "top": "kiewa_mqd",
  "files": [
    "rtl/mqd_pkg.sv",
    "rtl/kiewa_mqd.sv",
    "rtl/mqd_ahb_cdc.sv",
    "rtl/mqd_ahb_slave.sv",
    "rtl/mqd_apply.sv",
    "rtl/mqd_clock_gate.sv",
    "rtl/mqd_counters.sv",
    "rtl/mqd_ingress.sv",
    "rtl/mqd_limits.sv",
    "rtl/mqd_order_seq.sv",
    "rtl/mqd_out_buffer.sv",
    "rtl/mqd_parser.sv",
    "rtl/mqd_passthru.sv",
    "rtl/mqd_quote_store.sv",
    "rtl/mqd_reset_sync.sv",
    "rtl/mqd_scale.sv",
    "rtl/mqd_secded_decode.sv",
    "rtl/mqd_secded_encode.sv",
    "rtl/mqd_seq_tracker.sv",
    "rtl/mqd_sram_256x128.sv",
    "rtl/mqd_sram_256x64.sv",
    "rtl/mqd_sram_64x256.sv",
    "rtl/mqd_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiewa_mqd_tb",
    "files": [
      "tb/kiewa_mqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=sequence",
      "+test=malformed",
      "+test=ahb",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=backpressure",
      "+test=review",
      "+test=mixed",
      "+test=boundaries",
      "+test=crossing +core_ns=5.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kiewa_mqd_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kiewa_mqd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mentries_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
