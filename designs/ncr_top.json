{
  "top": "ncr_top",
  "files": [
    "rtl/ncr_sram_512x64.v",
    "rtl/ncr_sync.v",
    "rtl/ncr_write_queue.v",
    "rtl/ncr_first_one.v",
    "rtl/ncr_seed_queue.v",
    "rtl/ncr_scheduler.v",
    "rtl/ncr_grid_store.v",
    "rtl/ncr_window_extract.v",
    "rtl/ncr_stub_former.v",
    "rtl/ncr_partition.v",
    "rtl/ncr_link_fifo.v",
    "rtl/ncr_aligner.v",
    "rtl/ncr_range_verdict.v",
    "rtl/ncr_event_control.v",
    "rtl/ncr_crossbar.v",
    "rtl/ncr_sorter.v",
    "rtl/ncr_stub_queue.v",
    "rtl/ncr_counters.v",
    "rtl/ncr_axi_regs.v",
    "rtl/ncr_register_slice.v",
    "rtl/ncr_sorted_list.v",
    "rtl/ncr_merge_bank.v",
    "rtl/ncr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "link_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.3912,
      "target_ns": 17.3912
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ncr_top_tb",
    "files": [
      "tb/ncr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset:reset_queue:reset_head:reset_chain:reset_first",
      "+test=reset_sweep:reset_edge",
      "+test=link_reset",
      "+test=axi_reset",
      "+test=stall",
      "+test=close_delay:close_at_head",
      "+test=seams",
      "+test=registers",
      "+test=pressure:rated_late:mixed_queue:read_write",
      "+test=sorter_limit:overload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ncr_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ncr_top.mk",
    "sdc": [
      "constraints/ncr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dropped",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
