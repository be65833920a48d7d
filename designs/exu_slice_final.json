{
  "top": "exu_slice",
  "files": [
    "build/final/src/rtl/exu_pkg.sv",
    "build/final/src/rtl/lib/exu_sram_128x64.sv",
    "build/final/src/rtl/lib/exu_clock_gate.sv",
    "build/final/src/rtl/slice/exu_alu.sv",
    "build/final/src/rtl/slice/exu_bank.sv",
    "build/final/src/rtl/slice/exu_collector.sv",
    "build/final/src/rtl/slice/exu_dot4.sv",
    "build/final/src/rtl/slice/exu_lane.sv",
    "build/final/src/rtl/slice/exu_load_queue.sv",
    "build/final/src/rtl/slice/exu_slice.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cabrera_exu_tb",
    "files": [
      "build/final/src/rtl/lib/exu_sync2.sv",
      "build/final/src/rtl/shuffle/exu_shuffle.sv",
      "build/final/src/rtl/shuffle/exu_shuffle_source_index.sv",
      "build/final/src/rtl/top/cabrera_exu.sv",
      "build/final/src/rtl/top/exu_axil_regs.sv",
      "build/final/src/rtl/top/exu_core_regs.sv",
      "build/final/src/rtl/top/exu_issue_buffer.sv",
      "build/final/src/rtl/top/exu_load_return.sv",
      "build/final/src/rtl/top/exu_operand_queue.sv",
      "build/final/src/rtl/top/exu_reset_sequencer.sv",
      "build/final/src/rtl/top/exu_reset_sync.sv",
      "build/final/src/rtl/top/exu_scheduler.sv",
      "build/final/src/rtl/top/exu_scoreboard.sv",
      "build/final/src/rtl/top/exu_spine_shuffle.sv",
      "build/final/src/rtl/top/exu_spine_slice.sv",
      "build/final/src/model/cells/fakeregfile_128x64.sv",
      "build/final/src/model/cells/ICGx1_ASAP7_75t_R.sv",
      "build/final/src/model/cells/DFFASRHQNx1_ASAP7_75t_R.sv",
      "build/final/src/tb/exu_ref_model.sv",
      "build/final/src/tb/exu_tb_pkg.sv",
      "build/final/src/tb/exu_tb_clock.sv",
      "build/final/src/tb/exu_tb_issue.sv",
      "build/final/src/tb/exu_tb_lsu.sv",
      "build/final/src/tb/exu_tb_axi.sv",
      "build/final/src/tb/exu_tb_tests.sv",
      "build/final/src/tb/cabrera_exu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=shuffle",
      "+test=conflicts",
      "+test=masks",
      "+test=memory",
      "+test=hazards",
      "+test=axi",
      "+test=resets",
      "+test=stall_one_warp"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/final/src/tb/exu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/final/src/constraints/exu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
