{
  "top": "dla_lane",
  "files": [
    "build/rev1/src/rtl/clock_gate.sv",
    "build/rev1/src/rtl/sram_256x128.sv",
    "build/rev1/src/rtl/lane_tiles.sv",
    "build/rev1/src/rtl/lane_addsub.sv",
    "build/rev1/src/rtl/lane_cpa.sv",
    "build/rev1/src/rtl/lane_round.sv",
    "build/rev1/src/rtl/lane_booth.sv",
    "build/rev1/src/rtl/lane_srt.sv",
    "build/rev1/src/rtl/lane_ctrl.sv",
    "build/rev1/src/rtl/dla_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dla_lane_tb",
    "files": [
      "build/rev1/src/tb/dla_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors",
      "tests/cases/rev1"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ports",
      "+test=reset",
      "+test=addsub",
      "+test=mul",
      "+test=rescale",
      "+test=mulr",
      "+test=divmod",
      "+test=mask",
      "+test=illegal",
      "+test=timing",
      "+test=round_even"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev1/src/model/dla_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": [
      "flow/dla_lane/synthesis.tcl",
      "flow/dla_lane/physical.tcl"
    ],
    "sdc": [
      "constraints/dla_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
