{
  "top": "tumbes_txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/tumbes_txs.sv",
    "rtl/txs_active_flow_table.sv",
    "rtl/txs_calendar.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_config.sv",
    "rtl/txs_context_store.sv",
    "rtl/txs_credit.sv",
    "rtl/txs_first_set.sv",
    "rtl/txs_intake.sv",
    "rtl/txs_passthrough.sv",
    "rtl/txs_queue_state.sv",
    "rtl/txs_sched_fifo.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_256x32.sv",
    "rtl/txs_sram_256x64.sv",
    "rtl/txs_staging.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_transmit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sched_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "fab_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "sched_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tumbes_txs",
    "files": [
      "tb/txs_tb_pkg.sv",
      "tb/txs_passthrough_check.sv",
      "tb/tb_tumbes_txs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_queue,max_pdu,registers",
      "+test=exact_order,stale_tags,fair_order",
      "+test=split_reads,split_flags,order_breach",
      "+test=credit",
      "+test=resets,resets,mixed +seed=1",
      "+test=calendar",
      "+test=parked_walk,walk_yield",
      "+test=order_count",
      "+test=blocked_connections",
      "+test=bucket_order",
      "+test=untracked_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tumbes_txs_func.sdc"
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
