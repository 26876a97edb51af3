{
  "top": "risnjak_agg",
  "files": [
    "rtl/common/agg_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/agg_requant.sv",
    "rtl/slice/agg_slice.sv",
    "rtl/slice/dense_requant.sv",
    "rtl/slice/mac_array.sv",
    "rtl/slice/nbr_agg.sv",
    "rtl/slice/operand_buf.sv",
    "rtl/slice/slice_io.sv",
    "rtl/slice/slice_mbist.sv",
    "rtl/slice/sram_256x128.sv",
    "rtl/slice/sram_64x256.sv",
    "rtl/slice/vec_queue.sv",
    "rtl/top/addr_bcast.sv",
    "rtl/top/all_gather.sv",
    "rtl/top/axil_front.sv",
    "rtl/top/ctrl_regs.sv",
    "rtl/top/dep_tracker.sv",
    "rtl/top/desc_ingest.sv",
    "rtl/top/load_dist.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/node_sched.sv",
    "rtl/top/result_packer.sv",
    "rtl/top/risnjak_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "risnjak_agg_tb",
    "files": [
      "tb/risnjak_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=degrees",
      "+test=spacing",
      "+test=stall",
      "+test=tracker",
      "+test=bist",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=wb_full",
      "+test=load_order",
      "+test=spread"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agg_model.py",
  "macros": [
    "agg_slice",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/risnjak_agg/config.mk",
    "sdc": [
      "constraints/risnjak_agg_func.sdc"
    ]
  },
  "goal": {
    "figure": "node_update_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
