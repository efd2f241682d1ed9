{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_sram_2p.sv",
    "rtl/csu_link_rx.sv",
    "rtl/csu_fifo_write.sv",
    "rtl/csu_fifo_read.sv",
    "rtl/csu_head.sv",
    "rtl/csu_merge_node.sv",
    "rtl/csu_stream_stage.sv",
    "rtl/csu_part.sv",
    "rtl/csu_window.sv",
    "rtl/csu_resolve.sv",
    "rtl/csu_copy_fifo.sv",
    "rtl/csu_delay_merge.sv",
    "rtl/csu_delay_buffer.sv",
    "rtl/csu_delayed_groups.sv",
    "rtl/csu_record_out.sv",
    "rtl/csu_apb_regs.sv",
    "rtl/csu_cfg_sync.sv",
    "rtl/csu_counters.sv",
    "rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.41,
      "target_ns": 7.41
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csu_tb",
    "files": [
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=a_b_c_policy0,a_b_c_policy1,a_b_c_policy2,two_copies_due,multiples_policy0,multiples_policy1,multiples_policy2,multiples_policy3,full_depth_policy1,burst_policy0,burst_policy1,burst_policy2,wide_prefix_policy2,six_prefix_policy2,equal_sums_policy2,idle_close_policy0,idle_close_policy1,idle_close_policy2",
      "+test=cases +cases=delay_overflow,one_module_older,ring_distance_5,ring_distance_16,energy_gate,window_edge,window_edge_zero,window_edge_max,late_restart,restart_rejected,restart_behind_pair,reset_behind_pair",
      "+test=cases +cases=ts_wrap,full_window,copy_fifo_overflow,dropped_releaser,random_a,random_b,random_c,link_reset_backlog,link_reset_idle,link_reset_backwards,link_reset_random,two_released_policy0,two_released_policy1,two_released_policy2",
      "+test=cases +cases=full_prompt_group,five_multiples,zero_energy,same_tick_policy1,same_tick_policy2,four_groups_of_five,delayed_depth,bridging_copy,group_limit,stage_limits,copy_between_waiting,statistics_policy0,statistics_policy1,statistics_policy2",
      "+test=cases +cases=random_a,multiples_policy1,two_copies_due,late_restart,full_window,full_depth_policy1,link_reset_random,five_multiples,restart_behind_pair,reset_behind_pair,four_groups_of_five,idle_close_policy1 +ready_random +seed=5",
      "+test=cases +cases=random_c,multiples_policy2,ts_wrap,one_module_older,energy_gate,link_reset_backlog +gaps +seed=3",
      "+test=cases +cases=four_groups_of_five,idle_ready_hold,idle_ready_hold_full,idle_close_policy0,idle_close_policy1,idle_close_policy2 +ready_hold=2000",
      "+test=resets +seed=1 +ready_random +after_case=random_c",
      "+test=resets +seed=2 +gaps",
      "+test=sweep_config,sweep_link,sweep_crossing,core_reset_access",
      "+test=flow,apb_reload,tie_order,rates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "csu_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_singles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
