{
  "top": "smw_top",
  "files": [
    "build/eco1/src/rtl/smw_sram_64x64.sv",
    "build/eco1/src/rtl/smw_sram_128x64.sv",
    "build/eco1/src/rtl/smw_clock_gate.sv",
    "build/eco1/src/rtl/smw_sync.sv",
    "build/eco1/src/rtl/smw_reset_sync.sv",
    "build/eco1/src/rtl/smw_clock_groups.sv",
    "build/eco1/src/rtl/smw_reset_ctrl.sv",
    "build/eco1/src/rtl/smw_async_fifo.sv",
    "build/eco1/src/rtl/smw_iterator.sv",
    "build/eco1/src/rtl/smw_ingress.sv",
    "build/eco1/src/rtl/smw_stream_fifo.sv",
    "build/eco1/src/rtl/smw_scheduler.sv",
    "build/eco1/src/rtl/smw_events.sv",
    "build/eco1/src/rtl/smw_merge.sv",
    "build/eco1/src/rtl/smw_rotate.sv",
    "build/eco1/src/rtl/smw_hazard.sv",
    "build/eco1/src/rtl/smw_line_store.sv",
    "build/eco1/src/rtl/smw_drain.sv",
    "build/eco1/src/rtl/smw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smw_tb",
    "files": [
      "build/eco1/src/tb/smw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=resets",
      "+test=sweep",
      "+test=straddle",
      "+test=flush",
      "+test=backpressure",
      "+test=mixed",
      "+test=hazard_burst",
      "+test=reset_drain",
      "+test=resets +period_ns=2.45 +fabric_period_ns=1.25",
      "+test=mixed +period_ns=0.943 +fabric_period_ns=2.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smw_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/smw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}