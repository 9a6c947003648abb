{
  "top": "egid_tile",
  "files": [
    "rtl/egid_pkg.sv",
    "rtl/egid_clock_gate.sv",
    "rtl/egid_sync.sv",
    "rtl/egid_window.sv",
    "rtl/egid_seed.sv",
    "rtl/egid_sums.sv",
    "rtl/egid_brem.sv",
    "rtl/egid_towers.sv",
    "rtl/egid_list.sv",
    "rtl/egid_track_match.sv",
    "rtl/egid_chain.sv",
    "rtl/egid_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egid_tb",
    "files": [
      "rtl/egid_top_pkg.sv",
      "rtl/egid_counter.sv",
      "rtl/egid_status.sv",
      "rtl/egid_apb.sv",
      "rtl/egid_config.sv",
      "rtl/egid_reset_copy.sv",
      "rtl/egid_reset.sv",
      "rtl/egid_timing.sv",
      "rtl/egid_feed.sv",
      "rtl/egid_tracks.sv",
      "rtl/egid_rho_stage.sv",
      "rtl/egid_broadcast.sv",
      "rtl/egid_rho.sv",
      "rtl/egid_output.sv",
      "rtl/egid.sv",
      "tb/egid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=seeds",
      "+test=brem",
      "+test=lists",
      "+test=settings",
      "+test=rho",
      "+test=tracks",
      "+test=protocol +period_ns=2.829",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=open_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egid_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/egid_tile/config.mk",
    "sdc": [
      "flow/egid_tile/func.sdc"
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
