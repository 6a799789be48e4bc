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

![partition after routing](runs/ebu_partition_route.png)

The picture is `ebu_partition` after detailed routing (run 16 of
runs/runs.rst): eight data SRAMs along the north edge, the two accumulator
register files toward the channel edge in the south, signal and clock wires
on M2 to M6.

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.005 ns, routed and extracted; top +0.013 ns after placement with ideal clocks, -0.026 ns after the clock tree on run 17's placement (not routed, open) | partition: sign-off, run 16; top: runs 19 and 20 |
| hold at FF | met | partition +0.004 ns, routed; top -0.036 ns after the clock tree (open) | sign-off, run 16; run 19 |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 201 (two-sample bags 241) | bench `test=single` |
| hit latency | at most 16 cycles | 15 with four lanes | `make latency` |
| partition size | about 23,000 cells at 52% | 18,257 cells at synthesis, 53.7% placed, 59.0% routed | sign-off, run 16 |
| top size | at most 54,000 cells synthesized | 50,628 at flow synthesis (estimate 18,000) | run 20 |
| partition outline | 52% utilization | 149.04 x 89.64 um | runs/ebu_partition_size.rst |
| die | about 2:1, long side north | 432.12 x 194.40 um | runs/ebu_top_place.rst |
| DRC, LVS, antennas, routing | clean | partition clean | sign-off, run 16 |
| static IR drop | 0.75% partition, 2.25% top | partition within 0.75% | sign-off, runs 5 and 16 |
| clock slew | 40 ps | partition met | sign-off, run 16 |
| data slew | 90 ps | partition met | sign-off, run 16 |
| trunk layers | at least 95% on M5 and M6 | partition 91.9% (open) | `make check-trunk-ebu_partition`, run 16 |
| SLVT share | at most 28% | partition 0.5% | `make check-vt-ebu_partition`, run 16 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 98.7% and 98.0% | `signoff run --only coverage` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off, run 16 |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | `make ci` |
| protocol models | no error, under five minutes each | pass, 139 s and 89 s | `make model` |
| lanes | 4 planned, 2 accepted | 4 (two lanes miss latency and throughput, see the review table) | rtl/ebu_pkg.sv |

## What is closed and what is open

The RTL of both levels, the specification, the protocol models, the
self-checking bench with its reference model, the flow from synthesis to GDS
and the project's own checks are in place. The partition has been routed to
GDS and run through a whole `signoff run`, in which timing, DRC, LVS, power,
static drop, routing, placement and the grid pass. Its open items are the
comparison of the netlist with the RTL and the trunk share, each listed with
its figure in `signoff/pending`. The comparison has since passed on an
unplaced database of the present synthesis, in which memories are mapped
word by word and the adder's rounding register keeps its encoding, but not yet
on a routed one. The four-state reset simulation of the top passes. The top
is placed with +0.013 ns of setup slack by the committed flow (run 20), and its clock tree stage with a trunk along the
central channel ends at -0.026 ns setup and -0.036 ns hold (run 19). The top
has no routing, GDS or sign-off run yet, and RTL freeze has not been declared.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, one module per file, with wrappers for SRAMs, clock gates, synchronizers and reset copies in rtl/lib/ |
| models/ | behavioral models of the kit's memory macros, for simulation |
| tb/, model/ | the self-checking top-level testbench and its reference model |
| model/protocol/ | Murphi models of the cache protocol (`make model`) |
| flow/, mk/ | the Yosys and OpenROAD flow, one script per stage, and its make rules |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | the specification, interface, integration notes, control, protocol models, testbench, constraints and review table |
| runs/ | the table of runs, run records, pictures and report excerpts |
| tests/ | the project's own checks (scan shift, four-state reset, hit latency, floorplan, SLVT, trunk layers, flat timing), unit benches and test cases |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
rumur (for `make model`) and the sign-off command `signoff`. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

```
make ci            # what every landing runs
make signoff       # every level to GDS, sign-off and the own checks, hours
make checks        # the own checks on the present databases
make latency       # hit-latency monitor over every bench run
make model         # protocol models, about five minutes, outside CI
make LEVEL-STAGE   # one stage: synth floorplan pdn gpl place cts grt route eco final gds views
```

`make ci` is the test command. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow through
placement with its entry checks, the floorplan check and the grade check,
and `signoff run --early` at both levels. Open items are listed in
`signoff/pending`.
