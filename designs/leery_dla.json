{
  "top": "leery_dla",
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
    "rtl/dla_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/dla_cdc.sv",
    "rtl/dla_regs.sv",
    "rtl/dla_ingress.sv",
    "rtl/dla_egress.sv",
    "rtl/dla_seq.sv",
    "rtl/leery_dla.sv"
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
      "tb/leery_dla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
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
      "+test=reset_short",
      "+test=reset_stagger",
      "+test=mix1 +seed=1",
      "+test=mix2 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dla_model.py",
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
