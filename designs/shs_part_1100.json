{
  "top": "shs_part",
  "files": [
    "build/rtl_1100/rtl/lib/shs_clock_gate.sv",
    "build/rtl_1100/rtl/lib/shs_sram_64x256.sv",
    "build/rtl_1100/rtl/lib/shs_sync.sv",
    "build/rtl_1100/rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "sclk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "srst_n", "active": "low", "sync": true},
  "bench": {
    "top": "shs_tb",
    "files": ["build/rtl_1100/rtl/lib/shs_sram_64x28.sv", "build/rtl_1100/rtl/top/*.sv", "tb/models/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases_r2"],
    "defines": ["SHS_REVISION_2"],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +hclk_period_ns=2.006",
      "+test=latency +then=range +hclk_period_ns=2.006",
      "+test=modes +then=nan +hclk_period_ns=2.006",
      "+test=raw +hclk_period_ns=2.006",
      "+test=meet +hclk_period_ns=2.006",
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
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/part/part.mk", "sdc": ["constraints/shs_part_1100.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
