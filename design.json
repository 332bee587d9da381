{
  "top": "bletilla_gts",
  "files": [
    "rtl/gts_pkg.sv",
    "rtl/bletilla_gts.sv",
    "rtl/gts_apb_regs.sv",
    "rtl/gts_bank.sv",
    "rtl/gts_bank_link.sv",
    "rtl/gts_bank_state.sv",
    "rtl/gts_clock_gate.sv",
    "rtl/gts_config_sync.sv",
    "rtl/gts_counters.sv",
    "rtl/gts_crossbar.sv",
    "rtl/gts_expiry_queue.sv",
    "rtl/gts_expiry_tx.sv",
    "rtl/gts_find_first.sv",
    "rtl/gts_head_arbiter.sv",
    "rtl/gts_ingress.sv",
    "rtl/gts_lane_arbiter.sv",
    "rtl/gts_lock_table.sv",
    "rtl/gts_reset_pipe.sv",
    "rtl/gts_reset_sync.sv",
    "rtl/gts_shaper.sv",
    "rtl/gts_sram_2p.sv",
    "rtl/gts_sram_sp.sv",
    "rtl/gts_sync.sv",
    "rtl/gts_time.sv",
    "rtl/gts_wheel.sv",
    "rtl/gts_wheel_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bletilla_gts_tb",
    "files": [
      "model/gts_ref_model.sv",
      "tb/gts_bench_pkg.sv",
      "tb/bletilla_gts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=race",
      "+test=wrap",
      "+test=cascade",
      "+test=session",
      "+test=collide",
      "+test=link",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gts_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}