{
  "top": "iqe_top",
  "files": [
    "rtl/iqe_pkg.sv",
    "rtl/iqe_clock_gate.sv",
    "rtl/iqe_sync_cell.sv",
    "rtl/iqe_async_fifo.sv",
    "rtl/iqe_ring_node.sv",
    "rtl/iqe_regs.sv",
    "rtl/iqe_sram_qctx.sv",
    "rtl/iqe_qctx.sv",
    "rtl/iqe_fetch.sv",
    "rtl/iqe_sram_prefetch.sv",
    "rtl/iqe_prefetch.sv",
    "rtl/iqe_decode.sv",
    "rtl/iqe_head_arb.sv",
    "rtl/iqe_order_xbar.sv",
    "rtl/iqe_completion.sv",
    "rtl/iqe_sram_tag.sv",
    "rtl/iqe_sram_walk.sv",
    "rtl/iqe_pred_match.sv",
    "rtl/iqe_writeback_queue.sv",
    "rtl/iqe_match_way.sv",
    "rtl/iqe_slot.sv",
    "rtl/iqe_scan_ctrl.sv",
    "rtl/iqe_tag_arb.sv",
    "rtl/iqe_lookup.sv",
    "rtl/iqe_match.sv",
    "rtl/iqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.052, "target_ns": 1.052},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "iqe_tb",
    "files": [
      "tb/iqe_tb_pkg.sv",
      "tb/iqe_axi_mem.sv",
      "tb/iqe_ring_master.sv",
      "tb/iqe_xlt_model.sv",
      "tb/iqe_ref_model.sv",
      "tb/iqe_reset_check.sv",
      "tb/iqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=regs +seed=1",
      "+test=opcodes +seed=2",
      "+test=ordering +seed=3",
      "+test=slots +seed=11",
      "+test=scan_share +seed=4",
      "+test=sync +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring +seed=8",
      "+test=workload +seed=9",
      "+test=axi_stress +seed=10",
      "+test=leaf +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iqe_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/iqe_func.sdc"]},
  "goal": {"figure": "bench_scan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
