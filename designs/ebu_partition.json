{
  "top": "ebu_partition",
  "files": [
    "rtl/ebu_pkg.sv",
    "rtl/lib/ebu_sram_256x34.sv",
    "rtl/lib/ebu_regfile_128x64.sv",
    "rtl/lib/ebu_clock_gate.sv",
    "rtl/lib/ebu_skid.sv",
    "rtl/part/*.sv",
    "rtl/ebu_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ebu_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/lib/ebu_sram_64x28.sv",
      "rtl/lib/ebu_sram_64x256.sv",
      "rtl/lib/ebu_sync.sv",
      "rtl/lib/ebu_reset_sync.sv",
      "rtl/top/*.sv",
      "rtl/ebu_top.sv",
      "model/ebu_ref_pkg.sv",
      "tb/*.sv"
    ],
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
  "macros": ["fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["flow/sdc/ebu_partition.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
