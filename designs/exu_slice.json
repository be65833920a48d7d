{
  "top": "exu_slice",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/lib/exu_sram_128x64.sv",
    "rtl/lib/exu_clock_gate.sv",
    "rtl/slice/exu_alu.sv",
    "rtl/slice/exu_bank.sv",
    "rtl/slice/exu_collector.sv",
    "rtl/slice/exu_dot4.sv",
    "rtl/slice/exu_lane.sv",
    "rtl/slice/exu_load_queue.sv",
    "rtl/slice/exu_slice.sv"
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
      "rtl/lib/exu_sync2.sv",
      "rtl/shuffle/exu_shuffle.sv",
      "rtl/shuffle/exu_shuffle_source_index.sv",
      "rtl/top/cabrera_exu.sv",
      "rtl/top/exu_axil_regs.sv",
      "rtl/top/exu_core_regs.sv",
      "rtl/top/exu_issue_buffer.sv",
      "rtl/top/exu_load_return.sv",
      "rtl/top/exu_operand_queue.sv",
      "rtl/top/exu_reset_sequencer.sv",
      "rtl/top/exu_reset_sync.sv",
      "rtl/top/exu_scheduler.sv",
      "rtl/top/exu_scoreboard.sv",
      "rtl/top/exu_spine_shuffle.sv",
      "rtl/top/exu_spine_slice.sv",
      "model/cells/fakeregfile_128x64.sv",
      "model/cells/ICGx1_ASAP7_75t_R.sv",
      "model/cells/DFFASRHQNx1_ASAP7_75t_R.sv",
      "tb/exu_ref_model.sv",
      "tb/exu_tb_pkg.sv",
      "tb/exu_tb_clock.sv",
      "tb/exu_tb_issue.sv",
      "tb/exu_tb_lsu.sv",
      "tb/exu_tb_axi.sv",
      "tb/exu_tb_tests.sv",
      "tb/cabrera_exu_tb.sv"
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
  "model": "tb/exu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exu_slice.func.sdc"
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
