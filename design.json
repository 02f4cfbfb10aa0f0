{
  "top": "mudet",
  "files": [
    "rtl/mudet_pkg.sv",
    "rtl/mudet_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_2048x39.sv",
    "rtl/mudet.sv",
    "rtl/mudet_group_flags.sv",
    "rtl/mudet_cfg.sv",
    "rtl/mudet_det.sv",
    "rtl/mudet_lane.sv",
    "rtl/mudet_llr.sv",
    "rtl/mudet_llr_out.sv",
    "rtl/mudet_ltf_table.sv",
    "rtl/mudet_multiply.sv",
    "rtl/mudet_partial.sv",
    "rtl/mudet_product_sum.sv",
    "rtl/mudet_row_sum.sv",
    "rtl/mudet_qr.sv",
    "rtl/mudet_reset.sv",
    "rtl/mudet_rf.sv",
    "rtl/mudet_ring.sv",
    "rtl/mudet_round.sv",
    "rtl/mudet_round_shift.sv",
    "rtl/mudet_rsqrt.sv",
    "rtl/mudet_rsqrt_table.sv",
    "rtl/mudet_scale.sv",
    "rtl/mudet_seq.sv",
    "rtl/mudet_sine.sv",
    "rtl/mudet_tbuf.sv",
    "rtl/mudet_tone_in.sv",
    "rtl/mudet_track.sv",
    "rtl/mudet_train.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mudet_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/tone_driver.sv",
      "tb/llr_monitor.sv",
      "tb/llr_scoreboard.sv",
      "tb/ring_host.sv",
      "tb/ring_checker.sv",
      "tb/mudet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=pilot_last",
      "+test=degenerate",
      "+test=tone_errors",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=reset_min",
      "+test=lost_tones",
      "+test=pilot_errors",
      "+test=reset_port"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mudet.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_first_llr_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
