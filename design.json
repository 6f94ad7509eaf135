{
  "top": "rds_top",
  "files": [
    "rtl/rds_pkg.sv",
    "rtl/rds_sram_2p.sv",
    "rtl/rds_clock_gate.sv",
    "rtl/rds_sync.sv",
    "rtl/rds_reset_sync.sv",
    "rtl/rds_sort_chain.sv",
    "rtl/rds_mapper.sv",
    "rtl/rds_scheduler.sv",
    "rtl/rds_result_buffer.sv",
    "rtl/rds_part_regs.sv",
    "rtl/rds_part.sv",
    "rtl/rds_link_rx.sv",
    "rtl/rds_event_timer.sv",
    "rtl/rds_top_regs.sv",
    "rtl/rds_ring_bridge.sv",
    "rtl/rds_reorder.sv",
    "rtl/rds_tx_framer.sv",
    "rtl/rds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.485,
      "target_ns": 7.485
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rds_tb",
    "files": [
      "tb/rds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overflow_clear",
      "+test=errors",
      "+test=links",
      "+test=lock",
      "+test=identity",
      "+test=boundaries",
      "+test=order",
      "+test=core_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rds_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rds_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rds_top/settings.tcl",
    "sdc": [
      "constraints/rds_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
