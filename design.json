{
  "top": "tsn_bridge",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_station.sv",
    "rtl/buffer_manager.sv",
    "rtl/cell_free_list.sv",
    "rtl/clock_gate.sv",
    "rtl/counter_bank.sv",
    "rtl/credit_shaper.sv",
    "rtl/descriptor_free_list.sv",
    "rtl/egress_context.sv",
    "rtl/egress_scheduler.sv",
    "rtl/event_counter.sv",
    "rtl/gate_engine.sv",
    "rtl/gated_register.sv",
    "rtl/gcl_memory.sv",
    "rtl/port_egress.sv",
    "rtl/port_ingress.sv",
    "rtl/port_registers.sv",
    "rtl/queue_manager.sv",
    "rtl/register_file.sv",
    "rtl/release_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/shaper_registers.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_filter.sv",
    "rtl/sync_2ff.sv",
    "rtl/transmit_mux.sv",
    "rtl/transmit_select.sv",
    "rtl/tsn_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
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
    "top": "tsn_bridge_tb",
    "files": [
      "model/bridge_model_pkg.sv",
      "tb/tsn_bridge_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=mixed",
      "+test=filter",
      "+test=exhaust",
      "+test=gates",
      "+test=shaping",
      "+test=hold",
      "+test=queues",
      "+test=host",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bridge_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tsn_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}