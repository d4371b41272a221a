{
  "top": "npa_top",
  "files": [
    "rtl/npa_pkg.sv",
    "rtl/npa_clock_gate.sv",
    "rtl/npa_sram.sv",
    "rtl/npa_saturate.sv",
    "rtl/npa_csa_tree.sv",
    "rtl/npa_mul.sv",
    "rtl/npa_normalize.sv",
    "rtl/npa_recip_seed.sv",
    "rtl/npa_shift_round.sv",
    "rtl/npa_slice_datapath.sv",
    "rtl/npa_flight_match.sv",
    "rtl/npa_event_queue.sv",
    "rtl/npa_history.sv",
    "rtl/npa_issue.sv",
    "rtl/npa_valid_bits.sv",
    "rtl/npa_ctx_port.sv",
    "rtl/npa_slice.sv",
    "rtl/npa_sync.sv",
    "rtl/npa_reset_ctrl.sv",
    "rtl/npa_async_fifo.sv",
    "rtl/npa_stream_decoder.sv",
    "rtl/npa_config.sv",
    "rtl/npa_counters.sv",
    "rtl/npa_status_queue.sv",
    "rtl/npa_status_port.sv",
    "rtl/npa_ctx_engine.sv",
    "rtl/npa_ctx_out.sv",
    "rtl/npa_top.sv"
  ],
  "inc": [
    "tb"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npa_top_tb",
    "files": [
      "tb/npa_ref_pkg.sv",
      "tb/npa_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/arith_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=config",
      "+test=status",
      "+test=context",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min",
      "+test=vectors",
      "+test=reset_short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "npa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/npa_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}