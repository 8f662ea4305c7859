{
  "top": "bellatrix_iq",
  "files": [
    "rtl/biq_pkg.sv",
    "rtl/biq_reset_sync.sv",
    "rtl/biq_clock_gate.sv",
    "rtl/biq_sram_slice.sv",
    "rtl/biq_payload_ram.sv",
    "rtl/biq_mbist.sv",
    "rtl/biq_regs.sv",
    "rtl/biq_axi_slave.sv",
    "rtl/biq_control.sv",
    "rtl/biq_age_matrix.sv",
    "rtl/biq_booking.sv",
    "rtl/biq_source_wakeup.sv",
    "rtl/biq_scoreboard.sv",
    "rtl/biq_dispatch.sv",
    "rtl/biq_checkpoint.sv",
    "rtl/biq_subqueue.sv",
    "rtl/biq_bank_pair.sv",
    "rtl/biq_reinsert_queue.sv",
    "rtl/biq_slice.sv",
    "rtl/bellatrix_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "axi_clk", "period_ns": 1.904, "target_ns": 1.904}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bellatrix_iq_tb",
    "files": [
      "macros/biq_macro_fault_pkg.sv",
      "tb/biq_reg_map_pkg.sv",
      "model/biq_ref_pkg.sv",
      "tb/biq_tb_pkg.sv",
      "tb/bellatrix_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=defer",
      "+test=restore",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=mbist",
      "+test=redefer +defer_drop",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/biq_ref_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/bellatrix_iq.sdc"]
  },
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Disjoint Out-of-Order Execution Processor"]}
}
