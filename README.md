# LATEEN-EBU

LATEEN-EBU is the embedding-bag lookup and pooling unit of a recommendation
inference accelerator. Sparse IDs with BF16 weights and bag tags arrive on a
64-bit AXI4-Stream. The unit hashes each ID, looks it up in a four-way,
256-row hot-row cache, fetches missing 128-byte rows over a 256-bit AXI4 read
port, and pools every bag in FP32 across four identical `ebu_partition`
instances under `ebu_top`, each owning 16 of a row's 64 dimensions. Pooled
vectors leave on a 512-bit AXI4-Stream, and configuration is a 32-bit
AHB-Lite slave. The target is ASAP7 at 800 MHz for a seven-year long-life
grade. The design is not signed off yet.

![partition after placement](runs/ebu_partition_place.png)

The picture is `ebu_partition` after placement (run 4 of runs/runs.rst): eight
data SRAMs along the north edge, the two accumulator register files toward
the channel edge in the south.

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.092 ns slack after placement, ideal clocks; top not placed | runs/runs.rst run 4 |
| hold at FF | met | partition -0.017 ns after placement, before hold repair | runs/runs.rst run 4 |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 225 (two-sample bags 237) | bench `test=single` |
| partition size | about 23,000 cells at 52% | 18,267 cells at synthesis, 53.2% | runs/ebu_partition_size.rst |
| top size | about 18,000 cells, at most 54,000 synthesized | 88,333 cells at the first synthesis, 76,856 after the miss queue was restructured (open) | `make ebu_top-synth` |
| top placement | placed, slack within 5% of the period | not reached: repair after global placement did not converge on the oversized top | runs/runs.rst |
| mutants caught, partition | 26 of 30 and 14 of 20 | 26 of 30, control bar met | `make ci` |
| mutants caught, top | 26 of 30 and 14 of 20 | 25 of 30 and 13 of 20 (open) | `make ci` |
| protocol models | no error, under five minutes each | pass, 6.5 M and 1.8 M states, 139 s and 89 s | `make model` |
| lanes | 4 planned, 2 accepted | 4 | rtl/ebu_pkg.sv |
| SLVT share | at most 28% | 0.1% (partition) | runs/runs.rst run 4 |
| static IR drop, trunk layers, DRC, LVS | specification's limits | not run yet | |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, one module per file, with wrappers for SRAMs, clock gates and synchronizers in rtl/lib/ |
| models/ | behavioral models of the kit's memory macros, for simulation |
| tb/, model/ | the self-checking top-level testbench and its reference model |
| model/protocol/ | Murphi models of the cache protocol (`make model`) |
| flow/, mk/ | the Yosys and OpenROAD flow, one script per stage, and its make rules |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | the specification, interface, integration notes, control, protocol models, testbench and review table |
| runs/ | the table of runs, run records, pictures and report excerpts |
| tests/ | unit benches, the floorplan check and test cases |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the sign-off
command `signoff`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

```
make ci            # what every landing runs
make model         # protocol models, about five minutes, outside CI
make flow-all      # both levels through placement
```

`make ci` is the test command. It runs `signoff run --only lock,design,bench,mutants`
at both levels, the partition flow through placement with its entry checks,
the floorplan check and the grade check, and `signoff run --early` at both
levels. Open items are listed in `signoff/pending`. No level has been routed
or run through a whole `signoff run` yet, so nothing is signed off.
