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

The picture is `ebu_partition` after detailed routing (run 27 of
runs/runs.rst): eight data SRAMs along the north edge, the two accumulator
register files toward the channel edge in the south, signal and clock wires
on M2 to M6.

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.029 ns, routed and extracted; top -0.114 ns on extracted wires of a route that kept 5,933 violations (open) | sign-off, runs 27 and 33 |
| hold at FF | met | partition -0.0002 ns at one scan input (open); top +0.001 ns on extracted wires; flat -0.0005 ns, the partition's miss | sign-off, runs 27 and 33; `make flat-timing` |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 201 (two-sample bags 241) | bench `test=single` |
| hit latency | at most 16 cycles | 15 with four lanes | `make latency` |
| partition size | about 23,000 cells at 52% | 18,154 cells at synthesis, 53.7% placed, 59.0% routed | sign-off, runs 23 and 27 |
| top size | at most 54,000 cells synthesized | 50,628 at flow synthesis (estimate 18,000) | run 26 |
| partition outline | 52% utilization | 149.04 x 89.64 um | runs/ebu_partition_size.rst |
| die | about 2:1, long side north | 454.152 x 194.40 um, 130 um top column | runs/ebu_top_route.rst |
| DRC, LVS, antennas, routing | clean | partition clean; top: the detailed route kept 5,933 violations after nine iterations, sign-off marks 11 DRC rules and 246 shorts (open) | sign-off, runs 27 and 33 |
| static IR drop | 0.75% partition, 2.25% top | partition 0.72%; top not measured: its workload fails on the run 33 netlist (open) | sign-off, runs 27 and 33 |
| clock slew | 40 ps | partition: 7 clock-gate root pins at up to 108.6 ps against sign-off's 90 ps (open); top: 4 register clock pins at up to 61.2 ps at TT (open) | sign-off, runs 27 and 33 |
| data slew | 90 ps | partition met; top 547 pins over at SS, worst 0.273 ns (open) | sign-off, runs 27 and 33 |
| trunk layers | at least 95% on M5 and M6 (partition), M6 and M7 (top) | partition 93.2%, top 65.9% (open) | `make check-trunk-LEVEL`, runs 27 and 33 |
| SLVT share | at most 28% | partition 0.9%, top 10.5% | `make check-vt-LEVEL`, runs 27 and 33 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 98.7% and 98.0% | `signoff run --only coverage` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off, run 27 |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | `make ci` |
| protocol models | no error, under five minutes each | pass, 139 s and 89 s | `make model` |
| lanes | 4 planned, 2 accepted | 4 (two lanes miss latency and throughput, see the review table) | rtl/ebu_pkg.sv |

## What is closed and what is open

The RTL of both levels, the specification, the protocol models, the
self-checking bench with its reference model, the flow from synthesis to GDS
with an ECO stage on the routed database, and the project's own checks are in
place. RTL freeze is declared in the specification (chapter Specification,
section RTL freeze): the RTL of commit 5d01209, 18,154 partition cells and
50,628 top cells at synthesis, a die of 454.152 by 194.40 um.

The partition is routed to GDS and signed off by a whole `signoff run` in
which 25 checks pass, among them the netlist's comparison with the RTL,
routing, DRC and LVS (run 27). It fails on one scan input's hold by 0.2 ps
and on seven clock-gate root pins over the 90 ps slew limit; both are listed
with their figures in `signoff/pending`, as is the trunk share (93.2%
against 95%).

The top has been taken through to GDS and a whole `signoff run` once (run
33), as a first pass: its detailed route stops after nine iterations and
keeps its violations (5,933) for sign-off to count
(`flow/settings/ebu_top.route.tcl`). Before the route, its clock tree stage
stitches the scan chains again by clock net, taps the clock gate of the fetch
buffer's port registers higher in the tree and lets hold repair use the kit's
hold buffer HB4xp67, and the global route stage ends without overflow.
Sign-off passed 15 checks and failed equiv, rtl, gatesim, power, IR drop,
routing, DRC, LVS, slack, electrical, clocks and levels, each listed in
`signoff/pending`; structure and crossings failed only because the run read
the configuration before the top's entries were added, and pass with them. The
functional failures come from one fault of the scan restitch after the tree
(a buffer with functional loads moved to a chain's new end, 14 registers),
which is mended in `flow/scan_restitch.tcl` but not yet rebuilt into the top.
The route's violations sit in the column's middle at the central channel's
mouth, where the rows are 74% full against 53% in the rest of the column. The
top's runs are recorded in `runs/ebu_top_route.rst` (runs 29 to 33).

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
