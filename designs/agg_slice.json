{
  "top": "agg_slice",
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
    "rtl/slice/vec_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "risnjak_agg_tb",
    "files": [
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
      "rtl/top/risnjak_agg.sv",
      "tb/risnjak_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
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
  "spec": "doc/slice_ports.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_slice/config.mk",
    "sdc": [
      "constraints/agg_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
