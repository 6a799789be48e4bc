{
  "top": "ebu_top",
  "files": [
    "rtl/ebu_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/ebu_partition.sv",
    "rtl/top/*.sv",
    "rtl/ebu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ebu_tb",
    "files": ["model/ebu_ref_pkg.sv", "tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=2",
      "+test=single +seed=3",
      "+test=interleave +seed=4",
      "+test=locks +seed=5",
      "+test=parity +seed=6",
      "+test=retire +seed=7",
      "+test=backpressure +seed=8",
      "+test=core_reset +seed=9",
      "+test=ahb_reset +seed=10",
      "+test=stop +seed=11",
      "+test=rehash +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebu_ref_pkg.sv",
  "macros": ["fakeram7_256x34", "fakeram7_64x28", "fakeram7_64x256", "fakeregfile_128x64", "ebu_partition"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["flow/sdc/ebu_top.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
