{
  "top": "moco",
  "files": [
    "rtl/moco_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/dealer.sv",
    "rtl/delay_phase_gen.sv",
    "rtl/farrow.sv",
    "rtl/front_end.sv",
    "rtl/header_buffer.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_port.sv",
    "rtl/lane_read_sequencer.sv",
    "rtl/lane_ring.sv",
    "rtl/lane_round.sv",
    "rtl/lane_tap_sum.sv",
    "rtl/lane_weights.sv",
    "rtl/lane_write_buffer.sv",
    "rtl/mbist_march.sv",
    "rtl/merge.sv",
    "rtl/moco.sv",
    "rtl/moco_lane.sv",
    "rtl/output_skid.sv",
    "rtl/reg_bridge.sv",
    "rtl/regrid.sv",
    "rtl/regrid_hold.sv",
    "rtl/regrid_issue.sv",
    "rtl/regrid_kernel.sv",
    "rtl/regrid_slots.sv",
    "rtl/regrid_track.sv",
    "rtl/regrid_window.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sample_framer.sv",
    "rtl/sample_window.sv",
    "rtl/sine_table.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_fetch.sv",
    "rtl/weight_reciprocal.sv",
    "rtl/weight_scale.sv",
    "rtl/weight_sum.sv",
    "rtl/window_control.sv",
    "rtl/window_scout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moco_tb",
    "files": [
      "tb/moco_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=short",
      "+test=grid",
      "+test=precision",
      "+test=framing",
      "+test=rate",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=bist",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moco_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "moco_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/moco.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ping_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
