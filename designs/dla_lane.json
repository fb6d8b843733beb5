{
  "top": "dla_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane_tiles.sv",
    "rtl/lane_addsub.sv",
    "rtl/lane_cpa.sv",
    "rtl/lane_round.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_srt.sv",
    "rtl/lane_ctrl.sv",
    "rtl/dla_lane.sv"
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
      "tb/dla_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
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
      "+test=timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dla_model.py",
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
