{
  "top": "tattler_cu",
  "files": [
    "build/grade_900/source/rtl/common/*.sv",
    "build/grade_900/source/rtl/simd/*.sv",
    "build/grade_900/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "refclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "refrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tattler_cu_tb",
    "files": [
      "build/grade_900/source/tb/*.sv"
    ],
    "inc": [
      "build/grade_900/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=memory",
      "+test=banks",
      "+test=blocking",
      "+test=stores",
      "+test=config",
      "+test=idle",
      "+test=reset_sclk",
      "+test=reset_ref",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cu.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "cu_simd"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tattler_cu_900/config.mk",
    "sdc": [
      "constraints/tattler_cu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fmas_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
