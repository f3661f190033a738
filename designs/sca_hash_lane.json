{
  "top": "sca_hash_lane",
  "files": [
    "rtl/sca_hash_lane.sv",
    "rtl/sca_lane_*.sv",
    "rtl/sca_rf_64x64.sv",
    "rtl/sca_clock_gate.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sca_tb",
    "files": [
      "rtl/inhassoro_sca.sv",
      "rtl/sca_top_*.sv",
      "rtl/sca_stats*.sv",
      "rtl/sca_sp_64x28.sv",
      "rtl/sca_sync.sv",
      "rtl/sca_reset_sync.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3 +pix_gap=30 +dec_stall=50",
      "+test=flat +cycles_limit=256",
      "+test=config",
      "+test=collide",
      "+test=parked_replay",
      "+test=conflict",
      "+test=malformed",
      "+test=core_reset",
      "+test=enc_reset",
      "+test=skid_reset",
      "+test=latency_tail +latency_limit=340"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sca_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/sca_hash_lane.mk",
    "sdc": [
      "constraints/sca_hash_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
