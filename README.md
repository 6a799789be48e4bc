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

The picture is `ebu_partition` after detailed routing (run 42 of
runs/runs.rst): eight data SRAMs along the north edge, the two accumulator
register files toward the channel edge in the south, signal and clock wires
on M2 to M6.

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.027 ns; top -0.074 ns, 426 endpoints (open) | sign-off, runs 42 and 40 |
| hold at FF | met | partition +0.0005 ns; top +0.0003 ns; flat -0.5 ps on a top reset path that sign-off passes (open) | sign-off, runs 42 and 40; `make flat-timing` on run 40 |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 201 (two-sample bags 241) | bench `test=single` |
| hit latency | at most 16 cycles | 15 with four lanes | `make latency` |
| partition size | about 23,000 cells at 52% | 18,154 cells at synthesis, 53.7% placed, 59.0% routed | sign-off, runs 23 and 42 |
| top size | at most 54,000 cells synthesized | 50,628 at flow synthesis (estimate 18,000) | run 26 |
| partition outline | 52% utilization | 149.04 x 89.64 um | runs/ebu_partition_size.rst |
| die | about 2:1, long side north | 454.152 x 194.40 um, 130 um top column | runs/ebu_top_route.rst |
| DRC, LVS, antennas, routing | clean | partition clean; top clean (the detailed route ends without violation at its iteration 16) | sign-off, runs 42 and 40 |
| static IR drop | 0.75% partition, 2.25% top | partition 0.72%; top: sign-off 2.97% VDD and 2.53% VSS at a partition's middle (open, `tool:` row), the stand-in `make check-ir-ebu_top` 1.58% and 1.46% | sign-off, runs 42 and 40 |
| clock slew | 40 ps | partition met; top: 7 register clock pins over 40 ps at TT, worst 71.3 ps (open) | sign-off, runs 42 and 40 |
| data slew | 90 ps | partition met; top 90 pins over at SS, worst 0.120 ns (open) | sign-off, runs 42 and 40 |
| trunk layers | at least 95% on M5 and M6 (partition), M6 and M7 (top) | partition 93.2%, top 77.0% (clk) and 51.1% (hclk) (open) | `make check-trunk-LEVEL`, runs 42 and 40 |
| SLVT share | at most 28% | partition 0.9%, top 13.1% | `make check-vt-LEVEL`, runs 42 and 40 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 98.7% and 98.0% | `signoff run --only coverage` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off, run 42 |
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

The partition is routed to GDS and signed off: a whole `signoff run
signoff/ebu_partition.toml` on run 42 ends `SIGNOFF PASS ebu_partition: 27
passed`, among them the netlist's comparison with the RTL, routing, DRC, LVS,
static drop (0.718%) and slack (setup +0.027 ns, hold +0.0005 ns). Its last
two misses (a scan input's hold by 0.2 ps, and clock-gate and input-port pins
over the 90 ps slew limit) went by threshold-voltage swaps at the end of the
ECO stage (`flow/eco_swap.tcl`), which keep every pin in place and need no
routing. The project's own trunk check still fails there (93.2% of the trunk
wire on M5 and M6 against 95%, listed in `signoff/pending`).

The top is routed clean to GDS (run 40): the detailed route ends without
violation, and sign-off's routing, DRC and LVS checks find nothing. What made
the difference was placing the top at a density of 0.40 with soft blockages
over the channels (the route's trouble spot in the column's middle held its
own cells' wire) and letting the router run past its ninth iteration. A whole
`signoff run` on run 40 ends `SIGNOFF OPEN ebu_top: 26 passed`, among them
the netlist's comparison with the RTL, gate-level simulation, structure,
crossings, power (268.4 mW) and levels; every failure is on the pending list:

- slack: setup -0.074 ns at the slow corner (426 endpoints, from the
  dispatcher's error slot into a tag SRAM's address) and -0.057 ns at the
  scan outputs in func; hold is met;
- electrical: 90 data pins over 90 ps at the slow corner;
- clocks: 7 register clock pins over 40 ps at the typical corner;
- ir: 2.97% on VDD against 2.25%. Sign-off's solver draws each partition's
  power at the middles of its M6 supply straps, 149 um long, which the design
  cannot follow, so the row in `signoff/pending` starts with `tool:`; the
  project's own check `make check-ir-ebu_top` (tests/ir_spread.tcl) stands in
  for it, drawing each partition's power at its V6 landings, and passes at
  1.58% (runs/ebu_top_grid.rst). The M8 and M9 straps were redrawn for it
  (0.96 um every 3.0 um, within the LEF's wide-metal spacing, which the old
  straps broke).

The own checks add the top's trunk share (77.0% for clk) and the flat timing
(-0.5 ps of hold on a top reset path) as open. The runs are recorded in
`runs/ebu_top_route.rst` (runs 29 to 40), `runs/ebu_top_grid.rst` and
`runs/ebu_partition_route.rst` (runs 41 and 42).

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
| tests/ | the project's own checks (scan shift, four-state reset, hit latency, floorplan, SLVT, trunk layers, flat timing, the top's static drop with the partitions' power spread), unit benches and test cases |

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
