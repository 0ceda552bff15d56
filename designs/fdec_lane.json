{
  "top": "fdec_lane",
  "files": [
    "rtl/common/fdec_pkg.sv",
    "rtl/common/fdec_[!p]*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fdec_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/fdec_tb*.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=ahead",
      "+test=interleave",
      "+test=bursts",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=registers",
      "+test=clear",
      "+test=tdr",
      "+test=short_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fdec_lane/func.sdc"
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
