{
  "top": "npa_top",
  "files": [
    "build/eco/tree/rtl/npa_pkg.sv",
    "build/eco/tree/rtl/npa_clock_gate.sv",
    "build/eco/tree/rtl/npa_sram.sv",
    "build/eco/tree/rtl/npa_saturate.sv",
    "build/eco/tree/rtl/npa_csa_tree.sv",
    "build/eco/tree/rtl/npa_mul.sv",
    "build/eco/tree/rtl/npa_normalize.sv",
    "build/eco/tree/rtl/npa_recip_seed.sv",
    "build/eco/tree/rtl/npa_shift_round.sv",
    "build/eco/tree/rtl/npa_slice_datapath.sv",
    "build/eco/tree/rtl/npa_flight_match.sv",
    "build/eco/tree/rtl/npa_event_queue.sv",
    "build/eco/tree/rtl/npa_history.sv",
    "build/eco/tree/rtl/npa_issue.sv",
    "build/eco/tree/rtl/npa_valid_bits.sv",
    "build/eco/tree/rtl/npa_ctx_port.sv",
    "build/eco/tree/rtl/npa_slice.sv",
    "build/eco/tree/rtl/npa_sync.sv",
    "build/eco/tree/rtl/npa_reset_ctrl.sv",
    "build/eco/tree/rtl/npa_async_fifo.sv",
    "build/eco/tree/rtl/npa_stream_decoder.sv",
    "build/eco/tree/rtl/npa_config.sv",
    "build/eco/tree/rtl/npa_counters.sv",
    "build/eco/tree/rtl/npa_status_queue.sv",
    "build/eco/tree/rtl/npa_status_port.sv",
    "build/eco/tree/rtl/npa_ctx_engine.sv",
    "build/eco/tree/rtl/npa_ctx_out.sv",
    "build/eco/tree/rtl/npa_top.sv"
  ],
  "inc": [
    "build/eco/tree/tb"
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
      "build/eco/tree/tb/npa_ref_pkg.sv",
      "build/eco/tree/tb/npa_top_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases/arith_vectors.hex"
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
      "+test=vectors +vectors=build/eco/tree/tests/cases/arith_vectors.hex",
      "+test=reset_short",
      "+test=clamp",
      "+test=flag"
    ]
  },
  "spec": "build/eco/tree/doc/plan.rst",
  "model": "build/eco/tree/model/npa_model.py",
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