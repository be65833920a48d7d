{
  "top": "cabrera_exu",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/lib/exu_sram_128x64.sv",
    "rtl/lib/exu_clock_gate.sv",
    "rtl/lib/exu_sync2.sv",
    "rtl/slice/exu_alu.sv",
    "rtl/slice/exu_bank.sv",
    "rtl/slice/exu_collector.sv",
    "rtl/slice/exu_dot4.sv",
    "rtl/slice/exu_lane.sv",
    "rtl/slice/exu_load_queue.sv",
    "rtl/slice/exu_slice.sv",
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
    "rtl/top/exu_spine_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabrera_exu_tb",
    "files": [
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
    "fakeregfile_128x64",
    "exu_slice",
    "exu_shuffle"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cabrera_exu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Origami: Folding Warps for Energy Efficient GPUs (slides on folding granularity and lane shifting)"
    ]
  }
}
