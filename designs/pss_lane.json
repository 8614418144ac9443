{
  "top": "pss_lane",
  "files": [
    "rtl/pss_pkg.sv",
    "rtl/lib/pss_clock_gate.sv",
    "rtl/lib/pss_reset_sync.sv",
    "rtl/lib/pss_sram_sp256x64.sv",
    "rtl/lib/pss_sync.sv",
    "rtl/lane/pss_lane.sv",
    "rtl/lane/pss_lane_bist_collar.sv",
    "rtl/lane/pss_lane_capture.sv",
    "rtl/lane/pss_lane_control.sv",
    "rtl/lane/pss_lane_hypothesis.sv",
    "rtl/lane/pss_lane_result.sv",
    "rtl/lane/pss_lane_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bogda_pss_tb",
    "files": [
      "rtl/lib/pss_sram_dp256x16.sv",
      "rtl/top/bogda_pss.sv",
      "rtl/top/pss_bist.sv",
      "rtl/top/pss_cell_tags.sv",
      "rtl/top/pss_clear_sync.sv",
      "rtl/top/pss_clock_control.sv",
      "rtl/top/pss_delay_collar.sv",
      "rtl/top/pss_egress.sv",
      "rtl/top/pss_ingress.sv",
      "rtl/top/pss_refine.sv",
      "rtl/top/pss_ring.sv",
      "rtl/top/pss_row_header.sv",
      "rtl/top/pss_select.sv",
      "rtl/top/pss_window.sv",
      "rtl/top/pss_window_driver.sv",
      "tb/bogda_pss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=bist",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=edges",
      "+test=random",
      "+test=upd_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pss_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pss_lane/setup.tcl",
    "sdc": [
      "constraints/pss_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hyp_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}