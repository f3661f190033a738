{
  "top": "inhassoro_sca",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "enc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "enc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sca_tb",
    "files": [
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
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
      "+test=eco_rules +seed=5 +pix_gap=40 +dec_stall=30 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/sca_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "sca_hash_lane",
    "sca_stats"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/inhassoro_sca.mk",
    "sdc": [
      "constraints/inhassoro_sca.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
