{
  "top": "smj_pipe",
  "files": [
    "rtl/kaval_pkg.sv",
    "rtl/kaval_check_arm.sv",
    "rtl/kaval_clock_gate.sv",
    "rtl/smj_cogroup.sv",
    "rtl/smj_compact.sv",
    "rtl/smj_range.sv",
    "rtl/smj_frontend.sv",
    "rtl/smj_queue_mem.sv",
    "rtl/smj_bank.sv",
    "rtl/smj_queue.sv",
    "rtl/smj_merger.sv",
    "rtl/smj_match.sv",
    "rtl/smj_result_fifo.sv",
    "rtl/smj_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kaval_smj_tb",
    "files": [
      "rtl/kaval_check_arm.sv",
      "rtl/kaval_sync.sv",
      "rtl/kaval_reset_sync.sv",
      "rtl/kaval_result_ram.sv",
      "rtl/kaval_result_buffer.sv",
      "rtl/kaval_input_stage.sv",
      "rtl/kaval_collector.sv",
      "rtl/kaval_axis_out.sv",
      "rtl/kaval_event_counter.sv",
      "rtl/kaval_pipe_counters.sv",
      "rtl/kaval_snapshot.sv",
      "rtl/kaval_ring_node.sv",
      "rtl/kaval_smj.sv",
      "tb/kaval_smj_sender.sv",
      "tb/kaval_smj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=matchall",
      "+test=onepipe",
      "+test=oneside",
      "+test=long",
      "+test=enable",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=snapshot",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/join.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smj_pipe/setup.tcl",
    "sdc": [
      "constraints/smj_pipe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Papaphilippou, Pirk and Luk, Accelerating the merge phase of sort-merge join, sections III-A to III-D"
    ]
  }
}
