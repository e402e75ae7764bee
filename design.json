{
  "top": "vsa_top",
  "files": ["rtl/vsa_pkg.sv", "rtl/vsa_[!p]*.sv", "rtl/vsa_p[!k]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "vsa_tb",
    "files": ["tb/vsa_tb_*.sv", "tb/vsa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=masked",
      "+test=select",
      "+test=short",
      "+test=lead_small",
      "+test=gaps",
      "+test=rst_core",
      "+test=rst_cross",
      "+test=rst_apb",
      "+test=res_stall",
      "+test=apb",
      "+test=long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsa_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_128x64", "vsa_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vsa_top.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
