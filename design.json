{
  "top": "channel_tracker",
  "files": [
    "rtl/channel_tracker_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/apb_registers.sv",
    "rtl/config_sync.sv",
    "rtl/bin_input.sv",
    "rtl/demap_scheduler.sv",
    "rtl/soft_demapper.sv",
    "rtl/reliability_gate.sv",
    "rtl/llr_output.sv",
    "rtl/twiddle_table.sv",
    "rtl/butterfly_unit.sv",
    "rtl/bank_crossbar.sv",
    "rtl/engine_sequencer.sv",
    "rtl/transform_engine.sv",
    "rtl/update_unit.sv",
    "rtl/channel_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "channel_tracker_tb",
    "files": ["tb/axis_rule_checker.sv", "tb/channel_tracker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=threshold_step,threshold_15,threshold_0",
      "+test=modulations +then=rejected_drift",
      "+test=malformed",
      "+test=backpressure +ready=hold",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset +then=disable_in_flight",
      "+test=status",
      "+test=random +pace=3 +ready=random +seed=5",
      "+test=directed",
      "+test=core_reset +test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channel_tracker_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
