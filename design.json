{
  "top": "tigress_pb",
  "files": [
    "rtl/tpb_pkg.sv",
    "rtl/tpb_sync.sv",
    "rtl/tpb_reset_sync.sv",
    "rtl/tpb_clock_gate.sv",
    "rtl/tpb_clock_or.sv",
    "rtl/tpb_clock_switch.sv",
    "rtl/tpb_rate_ctrl.sv",
    "rtl/tpb_apb_regs.sv",
    "rtl/tpb_sram_data.sv",
    "rtl/tpb_sram_link.sv",
    "rtl/tpb_sram_desc.sv",
    "rtl/tpb_sram_calendar.sv",
    "rtl/tpb_sram_refcount.sv",
    "rtl/tpb_bank.sv",
    "rtl/tpb_bank_arbiter.sv",
    "rtl/tpb_free_cells.sv",
    "rtl/tpb_ingress.sv",
    "rtl/tpb_egress.sv",
    "rtl/tpb_refcount.sv",
    "rtl/tpb_enqueue.sv",
    "rtl/tpb_calendar.sv",
    "rtl/tpb_desc_store.sv",
    "rtl/tpb_sched.sv",
    "rtl/tpb_stage_out.sv",
    "rtl/tpb_stage_in.sv",
    "rtl/tigress_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line_hi", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_line_lo", "period_ns": 1.551515, "target_ns": 1.551515},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tigress_pb_tb",
    "files": [
      "tb/tpb_bench_pkg.sv",
      "tb/tpb_reference.sv",
      "tb/tpb_scoreboard.sv",
      "tb/tpb_stream_source.sv",
      "tb/tpb_stream_sink.sv",
      "tb/tpb_memory_model.sv",
      "tb/tpb_apb_master.sv",
      "tb/tigress_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=copies",
      "+test=staging",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=rate_switch",
      "+test=limits",
      "+test=apb",
      "+test=tick_shift",
      "+test=staging_stall",
      "+test=descriptor_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tpb_reference.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
