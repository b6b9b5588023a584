{
  "top": "grep_engine",
  "files": [
    "rtl/grep_engine_pkg.sv",
    "rtl/cells/clamp_high.sv",
    "rtl/cells/clamp_low.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/metal_tie.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/sram_256x128.sv",
    "rtl/cells/sram_256x64.sv",
    "rtl/cells/sync_2ff.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/block_scheduler.sv",
    "rtl/din_stage.sv",
    "rtl/engine_regs.sv",
    "rtl/grep_engine.sv",
    "rtl/hit_buffer.sv",
    "rtl/hit_merger.sv",
    "rtl/lane.sv",
    "rtl/lane_copy_engine.sv",
    "rtl/lane_input_buffer.sv",
    "rtl/lane_matcher.sv",
    "rtl/lane_parser.sv",
    "rtl/lane_power_seq.sv",
    "rtl/mbist.sv",
    "rtl/pass_through.sv",
    "rtl/probe_hash.sv",
    "rtl/probe_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "grep_engine_tb",
    "files": [
      "tb/grep_engine_tb_pkg.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_hit_checker.sv",
      "tb/tb_memory_responder.sv",
      "tb/tb_pass_through_checker.sv",
      "tb/tb_rail_model.sv",
      "tb/tb_reset_monitor.sv",
      "tb/tb_lane_rate.sv",
      "tb/tb_fetch_counter.sv",
      "tb/grep_engine_tb.sv",
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=malformed",
      "+test=offsets",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2",
      "+test=power",
      "+test=bist",
      "+test=bist_fault +sram_fault",
      "+test=abort",
      "+test=many",
      "+test=banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
