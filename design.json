{
  "top": "refcount_tracker",
  "files": [
    "rtl/refcount_pkg.sv",
    "rtl/bank_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank.sv",
    "rtl/bank_conflict_queue.sv",
    "rtl/bank_decode.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_memory_port.sv",
    "rtl/bank_update.sv",
    "rtl/clock_gate.sv",
    "rtl/command_ingress.sv",
    "rtl/control_registers.sv",
    "rtl/free_egress.sv",
    "rtl/refcount_tracker.sv",
    "rtl/register_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/response_egress.sv",
    "rtl/secded_correct.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "refcount_tracker_tb",
    "files": [
      "tb/refcount_model.sv",
      "tb/refcount_scoreboard.sv",
      "tb/ahb_master.sv",
      "tb/refcount_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/saturated_entries.txt"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards +memory_image=saturated_entries",
      "+test=hotspot",
      "+test=errors",
      "+test=backpressure",
      "+test=clear",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers +core_period_ns=1.6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/refcount_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
