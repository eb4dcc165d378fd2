{
  "top": "l2p_engine",
  "files": [
    "rtl/top/l2p_config.v",
    "rtl/top/l2p_engine.v",
    "rtl/top/l2p_event_dispatch.v",
    "rtl/top/l2p_event_queue.v",
    "rtl/top/l2p_fetch_issue.v",
    "rtl/top/l2p_fifo.v",
    "rtl/top/l2p_fill_path.v",
    "rtl/top/l2p_flush.v",
    "rtl/top/l2p_hash.v",
    "rtl/top/l2p_ingress.v",
    "rtl/top/l2p_miss_table.v",
    "rtl/top/l2p_miss_unit.v",
    "rtl/top/l2p_park_slots.v",
    "rtl/top/l2p_park_store.v",
    "rtl/top/l2p_replay_engine.v",
    "rtl/top/l2p_reset_pipe.v",
    "rtl/top/l2p_router.v",
    "rtl/top/l2p_rr_arbiter.v",
    "rtl/top/l2p_rsp_merge.v",
    "rtl/top/l2p_wb_merge.v",
    "rtl/bank/l2p_bank.v",
    "rtl/bank/l2p_bank_compare.v",
    "rtl/bank/l2p_bank_credits.v",
    "rtl/bank/l2p_bank_lru.v",
    "rtl/bank/l2p_bank_merge.v",
    "rtl/bank/l2p_bank_queue.v",
    "rtl/bank/l2p_bank_sequencer.v",
    "rtl/common/l2p_sram_256x48.v",
    "rtl/common/l2p_sram_512x64.v",
    "rtl/common/l2p_sram_256x64.v",
    "rtl/common/l2p_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2p_engine_tb",
    "files": [
      "tb/l2p_backend_model.sv",
      "tb/l2p_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=storm",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_traffic",
      "+test=powerup",
      "+test=flush",
      "+test=config",
      "+test=race",
      "+test=random",
      "+test=open_entries"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2p_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "l2p_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l2p_engine/config.mk",
    "sdc": [
      "constraints/l2p_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Next Generation SPARC Processor Cache Hierarchy"
    ]
  }
}
