{
  "top": "fdec",
  "files": ["rtl/common/fdec_pkg.sv", "rtl/common/fdec_[!p]*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "tap_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fdec_tb",
    "files": ["tb/fdec_tb*.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=converge", "+test=ahead +then=interleave", "+test=bursts",
                 "+test=reset_core", "+test=reset_reg", "+test=reset_min", "+test=registers +then=held",
                 "+test=clear", "+test=tdr", "+test=short_all", "+test=adapt"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdec_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "fdec_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fdec/func.sdc"]},
  "goal": {"figure": "bench_pair_block_cycles", "claimed": 320},
  "lineage": {"kind": "own", "documents": []}
}
