{
  "top": "romblon_psf",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_a",    "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "clk_b",    "period_ns": 1.28,  "target_ns": 1.28},
    {"port": "clk_otn",  "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk",     "period_ns": 5.0,   "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_otn_n", "active": "low", "sync": false},
    {"port": "presetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "romblon_psf_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_hi",
      "+test=workload_lo",
      "+test=starve",
      "+test=blocks",
      "+test=tags",
      "+test=reset_otn",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=switch",
      "+test=errors",
      "+test=apb",
      "+test=longest"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/romblon_psf_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_egress_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
