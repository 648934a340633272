{
  "top": "cu_simd",
  "files": [
    "build/grade_900/source/rtl/common/sram_128x64.sv",
    "build/grade_900/source/rtl/common/clock_gate.sv",
    "build/grade_900/source/rtl/simd/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.11,
      "target_ns": 1.11
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tattler_cu_tb",
    "files": [
      "build/grade_900/source/rtl/common/sram_64x256.sv",
      "build/grade_900/source/rtl/common/sync2.sv",
      "build/grade_900/source/rtl/common/domain_gate.sv",
      "build/grade_900/source/rtl/top/*.sv",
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
    "instance": "dut.u_simd0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cu_simd_900/config.mk",
    "sdc": [
      "constraints/cu_simd.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
