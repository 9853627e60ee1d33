{
  "top": "dmp_top",
  "files": [
    "rtl/dmp_sync.sv",
    "rtl/dmp_clock_gate.sv",
    "rtl/dmp_sram.sv",
    "rtl/dmp_handshake_request.sv",
    "rtl/dmp_handshake_response.sv",
    "rtl/dmp_scale.sv",
    "rtl/dmp_pwl.sv",
    "rtl/dmp_llr_round.sv",
    "rtl/dmp_gold_lane.sv",
    "rtl/dmp_bank.sv",
    "rtl/dmp_lane_status.sv",
    "rtl/dmp_lane_stop.sv",
    "rtl/dmp_lane.sv",
    "rtl/dmp_reset_sync.sv",
    "rtl/dmp_fifo.sv",
    "rtl/dmp_ingress.sv",
    "rtl/dmp_tagger.sv",
    "rtl/dmp_distribute.sv",
    "rtl/dmp_state_unit.sv",
    "rtl/dmp_staging.sv",
    "rtl/dmp_drain.sv",
    "rtl/dmp_output.sv",
    "rtl/dmp_apply.sv",
    "rtl/dmp_top_stop.sv",
    "rtl/dmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmp_tb",
    "files": [
      "tb/dmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=modes",
      "+test=modes +seed=5",
      "+test=saturation",
      "+test=stalls +seed=2",
      "+test=apply +seed=3",
      "+test=ring",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both +seed=4",
      "+test=reset_ports,drain_gap,three_beat,apply_after_reset,cut_symbol,snapshot_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmp_model.py",
  "macros": [
    "fakeram_256x128",
    "dmp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dmp_top.tcl",
    "sdc": [
      "constraints/dmp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
