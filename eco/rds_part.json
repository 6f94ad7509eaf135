{
  "top": "rds_part",
  "files": [
    "build/eco/src/rtl/rds_pkg.sv",
    "build/eco/src/rtl/rds_sram_2p.sv",
    "build/eco/src/rtl/rds_clock_gate.sv",
    "build/eco/src/rtl/rds_sync.sv",
    "build/eco/src/rtl/rds_reset_sync.sv",
    "build/eco/src/rtl/rds_sort_chain.sv",
    "build/eco/src/rtl/rds_mapper.sv",
    "build/eco/src/rtl/rds_scheduler.sv",
    "build/eco/src/rtl/rds_result_buffer.sv",
    "build/eco/src/rtl/rds_part_regs.sv",
    "build/eco/src/rtl/rds_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.485,
      "target_ns": 7.485
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "rds_tb",
    "files": [
      "build/eco/src/rtl/rds_link_rx.sv",
      "build/eco/src/rtl/rds_event_timer.sv",
      "build/eco/src/rtl/rds_top_regs.sv",
      "build/eco/src/rtl/rds_ring_bridge.sv",
      "build/eco/src/rtl/rds_reorder.sv",
      "build/eco/src/rtl/rds_tx_framer.sv",
      "build/eco/src/rtl/rds_top.sv",
      "build/eco/src/tb/rds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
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
  "model": "build/eco/src/model/rds_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rds_part/settings.tcl",
    "sdc": [
      "constraints/rds_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
