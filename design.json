{
  "top": "stub_finder",
  "files": [
    "rtl/stub_finder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/event_counter.sv",
    "rtl/cluster_receiver.sv",
    "rtl/config_registers.sv",
    "rtl/crossing_tap.sv",
    "rtl/stub_queue.sv",
    "rtl/stub_merge.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stub_fifo.sv",
    "rtl/reply_queue.sv",
    "rtl/stub_port.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/memory_clear.sv",
    "rtl/cluster_store.sv",
    "rtl/vote_generator.sv",
    "rtl/bank_update.sv",
    "rtl/touched_list.sv",
    "rtl/drain_sequencer.sv",
    "rtl/peak_finder.sv",
    "rtl/classifier.sv",
    "rtl/stub_output.sv",
    "rtl/event_partition.sv",
    "rtl/latency_check.sv",
    "rtl/stub_filter.sv",
    "rtl/stub_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_link",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stub_finder_tb",
    "files": [
      "tb/stub_model.sv",
      "tb/stub_scoreboard.sv",
      "tb/stub_finder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=votes,filter_settings,clear_quiet",
      "+test=config,filter_order,revision",
      "+test=truncation,filter_counter",
      "+test=fifo,filter_sustained",
      "+test=core_reset,filter_resets,clear_edges",
      "+test=link_reset,filter_wrap",
      "+test=framing,filter_saturation",
      "+test=reset_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/stub_model.sv",
  "macros": [
    "event_partition",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/stub_finder_func.sdc",
      "constraints/stub_finder_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hough Transform FPGA solution for High Energy Physics online fast tracking (Alfonsi et al.)",
      "L1 Track Finding for a Time Multiplexed Trigger (Cieri et al.)"
    ]
  }
}
