{
  "top": "dumbleyung_dr",
  "files": [
    "rtl/dd_icg.sv",
    "rtl/dd_sync.sv",
    "rtl/dd_copy.sv",
    "rtl/dd_sram_256x64.sv",
    "rtl/dd_sram_128x64.sv",
    "rtl/dd_first_one.sv",
    "rtl/dd_one_hot_test.sv",
    "rtl/dd_trk_in.sv",
    "rtl/dd_binner.sv",
    "rtl/dd_track_table.sv",
    "rtl/dd_sched.sv",
    "rtl/dd_bank.sv",
    "rtl/dd_xbar.sv",
    "rtl/dd_lane.sv",
    "rtl/dd_merge.sv",
    "rtl/dd_obuf.sv",
    "rtl/dd_apb.sv",
    "rtl/dumbleyung_dr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dumbleyung_dr_tb",
    "files": [
      "tb/dumbleyung_dr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +workload",
      "+case=mixed +ready=40 +seed=1",
      "+case=overflow +ready=60 +seed=3",
      "+case=framing+lane_reuse",
      "+case=config+stale_half+table_edge",
      "+case=reset_clk+reset_flight+reset_pulse +ready=60 +seed=2",
      "+case=reset_apb+reread_fill",
      "+case=dr3_chain+dr4_fold+dr5_order+prov_full+cancel_flight",
      "+case=dense+crowd+ring_cancel",
      "+case=backlog +ready=5",
      "+case=families+sweep",
      "+case=mixed +gap=4 +ready=70 +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dumbleyung_dr/setup.tcl",
    "sdc": [
      "flow/dumbleyung_dr/dumbleyung_dr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
