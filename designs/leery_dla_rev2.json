{
  "top": "leery_dla",
  "files": [
    "build/rev2/src/rtl/clock_gate.sv",
    "build/rev2/src/rtl/sram_256x128.sv",
    "build/rev2/src/rtl/lane_tiles.sv",
    "build/rev2/src/rtl/lane_addsub.sv",
    "build/rev2/src/rtl/lane_cpa.sv",
    "build/rev2/src/rtl/lane_round.sv",
    "build/rev2/src/rtl/lane_booth.sv",
    "build/rev2/src/rtl/lane_srt.sv",
    "build/rev2/src/rtl/lane_ctrl.sv",
    "build/rev2/src/rtl/dla_lane.sv",
    "build/rev2/src/rtl/sync_2ff.sv",
    "build/rev2/src/rtl/reset_sync.sv",
    "build/rev2/src/rtl/dla_cdc.sv",
    "build/rev2/src/rtl/dla_regs.sv",
    "build/rev2/src/rtl/dla_ingress.sv",
    "build/rev2/src/rtl/dla_egress.sv",
    "build/rev2/src/rtl/dla_seq.sv",
    "build/rev2/src/rtl/leery_dla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "leery_dla_tb",
    "files": [
      "build/rev2/src/tb/leery_dla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors",
      "tests/cases/rev1",
      "tests/cases/rev2"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=masks",
      "+test=lane_flags",
      "+test=streams",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_short,round,round_resets,sticky,sticky_resets",
      "+test=reset_stagger",
      "+test=mix1 +seed=1",
      "+test=mix2 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev2/src/model/dla_model.py",
  "macros": [
    "dla_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": [
      "flow/leery_dla/synthesis.tcl",
      "flow/leery_dla/physical.tcl"
    ],
    "sdc": [
      "constraints/leery_dla.sdc"
    ]
  },
  "goal": {
    "figure": "bench_add_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
