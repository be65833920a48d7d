{
  "top": "exu_slice",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/lib/exu_sram_128x64.sv",
    "rtl/lib/exu_clock_gate.sv",
    "rtl/slice/exu_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cabrera_exu_tb",
    "files": [
      "rtl/lib/exu_sync2.sv",
      "rtl/shuffle/exu_shuffle.sv",
      "rtl/top/cabrera_exu.sv",
      "model/cells/fakeregfile_128x64.sv",
      "model/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cabrera_exu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/exu_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/exu_slice.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
