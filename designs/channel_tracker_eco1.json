{
  "top": "channel_tracker",
  "files": [
    "build/eco1/rtl/channel_tracker_pkg.sv",
    "build/eco1/rtl/sync_cell.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sram_2p_256x32.sv",
    "build/eco1/rtl/sram_2p_256x16.sv",
    "build/eco1/rtl/apb_registers.sv",
    "build/eco1/rtl/config_sync.sv",
    "build/eco1/rtl/bin_input.sv",
    "build/eco1/rtl/demap_scheduler.sv",
    "build/eco1/rtl/soft_demapper.sv",
    "build/eco1/rtl/reliability_gate.sv",
    "build/eco1/rtl/llr_output.sv",
    "build/eco1/rtl/twiddle_table.sv",
    "build/eco1/rtl/butterfly_unit.sv",
    "build/eco1/rtl/bank_crossbar.sv",
    "build/eco1/rtl/engine_sequencer.sv",
    "build/eco1/rtl/transform_engine.sv",
    "build/eco1/rtl/update_unit.sv",
    "build/eco1/rtl/channel_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "channel_tracker_tb",
    "files": [
      "tb/axis_rule_checker.sv",
      "tb/channel_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1_1"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases_1_1",
      "+test=latency +then=threshold_step,threshold_15,threshold_0 +cases=tests/cases_1_1",
      "+test=modulations +cases=tests/cases_1_1",
      "+test=malformed +cases=tests/cases_1_1",
      "+test=backpressure +ready=hold +cases=tests/cases_1_1",
      "+test=config +cases=tests/cases_1_1",
      "+test=core_reset +cases=tests/cases_1_1",
      "+test=apb_reset +cases=tests/cases_1_1",
      "+test=status +cases=tests/cases_1_1",
      "+test=random +pace=3 +ready=random +seed=5 +cases=tests/cases_1_1",
      "+test=directed +cases=tests/cases_1_1",
      "+test=core_reset +test_mode +cases=tests/cases_1_1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channel_tracker_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
