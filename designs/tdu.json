{
  "top": "tdu",
  "files": [
    "rtl/tdu.v",
    "rtl/tdu_dispatch.v",
    "rtl/tdu_dispatch_order.v",
    "rtl/tdu_dispatch_shifter.v",
    "rtl/tdu_crossbar.v",
    "rtl/tdu_crossbar_arbiter.v",
    "rtl/tdu_crossbar_queue.v",
    "rtl/tdu_fill_engine.v",
    "rtl/tdu_merge.v",
    "rtl/tdu_merge_queue.v",
    "rtl/tdu_regport.v",
    "rtl/tdu_regport_cfg.v",
    "rtl/tdu_regport_core.v",
    "rtl/tdu_reset_sync.v",
    "rtl/tdu_sync2.v",
    "rtl/tdu_tile.v",
    "rtl/tdu_parser.v",
    "rtl/tdu_parser_atoms.v",
    "rtl/tdu_parser_targets.v",
    "rtl/tdu_walker.v",
    "rtl/tdu_walker_cov.v",
    "rtl/tdu_walker_fill.v",
    "rtl/tdu_walker_records.v",
    "rtl/tdu_walker_slot.v",
    "rtl/tdu_walker_stack.v",
    "rtl/tdu_bank.v",
    "rtl/tdu_result_buffer.v",
    "rtl/tdu_coverage_slice.v",
    "rtl/tdu_ram_256x128.v",
    "rtl/tdu_ram_256x64.v",
    "rtl/tdu_ram_256x32.v",
    "rtl/tdu_regfile_128x64.v",
    "rtl/tdu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdu_tb",
    "files": [
      "tb/tdu_tb.sv",
      "tb/tdu_tb_cfg_driver.sv",
      "tb/tdu_tb_fill_slave.sv",
      "tb/tdu_tb_result_sink.sv",
      "tb/tdu_tb_scoreboard.sv",
      "tb/tdu_tb_trace_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=fetch",
      "+test=coverage",
      "+test=loss",
      "+test=fill_error",
      "+test=dispatch",
      "+test=walker",
      "+test=merge +then=line_buffer+dispatch_tail+reset_cfg_sync+loss_count+decode_gap",
      "+test=reset_core +case=workload +segments=16",
      "+test=reset_cfg +case=workload +segments=16",
      "+test=registers +case=smoke"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "tdu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdu/config.mk",
    "sdc": [
      "constraints/tdu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
