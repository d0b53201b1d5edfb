{
  "top": "azb_top",
  "files": [
    "rtl/azb_pkg.sv",
    "rtl/azb_clock_gate.sv",
    "rtl/azb_sync.sv",
    "rtl/azb_reset_sync.sv",
    "rtl/azb_decision_ram.sv",
    "rtl/azb_issue_ram.sv",
    "rtl/azb_qp_scale.sv",
    "rtl/azb_hadamard4.sv",
    "rtl/azb_dct_lowfreq.sv",
    "rtl/azb_bound_accum.sv",
    "rtl/azb_threshold.sv",
    "rtl/azb_pack.sv",
    "rtl/azb_lane.sv",
    "rtl/azb_sequencer.sv",
    "rtl/azb_settings.sv",
    "rtl/azb_ring_node.sv",
    "rtl/azb_scoreboard.sv",
    "rtl/azb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "azb_tb",
    "files": ["model/azb_ref_pkg.sv", "tb/azb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=core_reset", "+test=ring_reset", "+test=commit",
                 "+test=stalls", "+test=orders", "+test=errors", "+test=threshold",
                 "+test=test_mode", "+test=drain_order", "+test=far_order"]
  },
  "spec": "doc/plan.rst",
  "model": "model/azb_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/azb_func.sdc"]},
  "goal": {"figure": "bench_lane_blocks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
