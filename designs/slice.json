{
  "top": "slice",
  "files": [
    "rtl/common/kelowna_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_ram.sv",
    "rtl/slice/slice_debug.sv",
    "rtl/slice/slice_pixel.sv",
    "rtl/slice/slice_slot.sv",
    "rtl/slice/slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kelowna_tb",
    "files": [
      "rtl/common/const_ram.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_cell.sv",
      "rtl/alc/alc_decode.sv",
      "rtl/alc/alc_issue.sv",
      "rtl/alc/alc_const.sv",
      "rtl/alc/alc_output.sv",
      "rtl/alc/alc_regport.sv",
      "rtl/alc/alc.sv",
      "rtl/top/top_reg_port.sv",
      "rtl/top/kelowna.sv",
      "tb/kelowna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=interlock",
      "+test=splits",
      "+test=masks",
      "+test=loads",
      "+test=regport",
      "+test=resets",
      "+test=reset_pulses",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kelowna_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/level.tcl",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
