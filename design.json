{
  "top": "roller_fqm",
  "files": [
    "rtl/fqm_cell_free_list.v",
    "rtl/fqm_clock_gate.v",
    "rtl/fqm_ctx_free_map.v",
    "rtl/fqm_dequeue.v",
    "rtl/fqm_enqueue.v",
    "rtl/fqm_entry_queue.v",
    "rtl/fqm_event_counter.v",
    "rtl/fqm_hash.v",
    "rtl/fqm_hash_seed.v",
    "rtl/fqm_hit_decision.v",
    "rtl/fqm_key_rotate.v",
    "rtl/fqm_lookup.v",
    "rtl/fqm_mbist.v",
    "rtl/fqm_queue.v",
    "rtl/fqm_queue_events.v",
    "rtl/fqm_reclaim.v",
    "rtl/fqm_reg_core.v",
    "rtl/fqm_reg_if.v",
    "rtl/fqm_reloc.v",
    "rtl/fqm_reset_sync.v",
    "rtl/fqm_retire_map.v",
    "rtl/fqm_row_fault.v",
    "rtl/fqm_sram_1p256x64.v",
    "rtl/fqm_sram_2p512x16.v",
    "rtl/fqm_sram_2p512x32.v",
    "rtl/fqm_sweep.v",
    "rtl/fqm_sync.v",
    "rtl/fqm_table.v",
    "rtl/roller_fqm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_reg",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roller_fqm_tb",
    "files": [
      "tb/roller_fqm_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=queue",
      "+test=limits",
      "+test=table",
      "+test=resets",
      "+test=reset_sweep",
      "+test=mbist",
      "+test=mc_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roller_fqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/layout.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
