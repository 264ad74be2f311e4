{
  "top": "kelowna",
  "files": [
    "rtl/common/kelowna_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/const_ram.sv",
    "rtl/common/regfile_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/slice_debug.sv",
    "rtl/slice/slice_pixel.sv",
    "rtl/slice/slice_slot.sv",
    "rtl/slice/slice.sv",
    "rtl/alc/alc_decode.sv",
    "rtl/alc/alc_issue.sv",
    "rtl/alc/alc_const.sv",
    "rtl/alc/alc_output.sv",
    "rtl/alc/alc_regport.sv",
    "rtl/alc/alc.sv",
    "rtl/top/top_reg_port.sv",
    "rtl/top/kelowna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kelowna_tb",
    "files": [
      "tb/kelowna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=splits",
      "+test=masks",
      "+test=interlock",
      "+test=loads",
      "+test=regport",
      "+test=resets",
      "+test=reset_pulses",
      "+test=pairs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kelowna_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "alc",
    "slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kelowna_func.sdc"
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
