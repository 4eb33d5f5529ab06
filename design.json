{
  "top": "hoki_nda",
  "files": [
    "rtl/dram_timing_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_shift.sv",
    "rtl/occ.sv",
    "rtl/clock_mux.sv",
    "rtl/gray_sync.sv",
    "rtl/xfer_reset.sv",
    "rtl/read_xfer.sv",
    "rtl/result_xfer.sv",
    "rtl/desc_xfer.sv",
    "rtl/reg_port.sv",
    "rtl/snoop_in.sv",
    "rtl/cmd_tracker.sv",
    "rtl/bank_check.sv",
    "rtl/issue_unit.sv",
    "rtl/cmd_queue.sv",
    "rtl/batch_ctrl.sv",
    "rtl/rd_capture.sv",
    "rtl/wr_stage.sv",
    "rtl/traffic_count.sv",
    "rtl/mc_core.sv",
    "rtl/bf16_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_to_bf16.sv",
    "rtl/sigmoid_rom.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_window.sv",
    "rtl/lane_rotate.sv",
    "rtl/lane_collect.sv",
    "rtl/mac_array.sv",
    "rtl/reduce_sigmoid.sv",
    "rtl/weight_mem.sv",
    "rtl/grad_mem.sv",
    "rtl/mac_sequencer.sv",
    "rtl/mac_core.sv",
    "rtl/hoki_nda.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_mc", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "clk_mac", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_mc_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hoki_nda_tb",
    "files": [
      "tb/ref/hoki_ddr5_pkg.sv",
      "tb/ref/hoki_fp_pkg.sv",
      "tb/ref/hoki_replica_pkg.sv",
      "tb/hoki_dram_check_pkg.sv",
      "tb/hoki_host_pkg.sv",
      "tb/hoki_nda_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=rate_d64",
      "+test=host_mix",
      "+test=refab_rate",
      "+test=one_pair",
      "+test=reset_mc",
      "+test=reset_mac",
      "+test=reset_reg",
      "+test=limits",
      "+test=determinism +mac_phase_ps=370",
      "+test=determinism +mac_period_ps=830 +mac_phase_ps=120",
      "+test=determinism +mac_period_ps=1000 +mac_phase_ps=910"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x28", "fakeram7_128x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "array_line_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
