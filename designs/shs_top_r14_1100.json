{
  "top": "shs_top",
  "files": [
    "build/rtl_r14/rtl/lib/shs_clock_gate.sv",
    "build/rtl_r14/rtl/lib/shs_sram_64x256.sv",
    "build/rtl_r14/rtl/lib/shs_sram_64x28.sv",
    "build/rtl_r14/rtl/lib/shs_sync.sv",
    "build/rtl_r14/rtl/part/*.sv",
    "build/rtl_r14/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sclk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "srst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "shs_tb",
    "files": ["tb/models/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases_r2"],
    "defines": ["SHS_REVISION_2"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_period_ns=2.006",
      "+test=latency +then=range +hclk_period_ns=2.006",
      "+test=modes +then=nan +hclk_period_ns=2.006",
      "+test=raw +hclk_period_ns=2.006",
      "+test=meet +then=descriptor_wait +hclk_period_ns=2.006",
      "+test=stall +hclk_period_ns=2.006",
      "+test=regs +hclk_period_ns=2.006",
      "+test=reset_sclk +hclk_period_ns=2.006",
      "+test=reset_hclk +hclk_period_ns=2.006",
      "+test=reset_both +hclk_period_ns=2.006",
      "+test=random +seed=1 +hclk_period_ns=2.006",
      "+test=random +seed=2 +hclk_period_ns=2.006"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/shs_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "shs_part"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/shs_top_1100.sdc"]},
  "goal": {"figure": "bench_quads_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
