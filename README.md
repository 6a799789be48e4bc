# LATEEN-EBU

LATEEN-EBU is the embedding-bag lookup and pooling unit of a recommendation
inference accelerator. Sparse IDs with BF16 weights and bag tags arrive on a
64-bit AXI4-Stream. The unit hashes each ID, looks it up in a four-way,
256-row hot-row cache, fetches missing 128-byte rows over a 256-bit AXI4 read
port, and pools every bag in FP32 across four identical `ebu_partition`
instances under `ebu_top`, each owning 16 of a row's 64 dimensions. Pooled
vectors leave on a 512-bit AXI4-Stream, and configuration is a 32-bit
AHB-Lite slave. The target is ASAP7 at 800 MHz for a seven-year long-life
grade. The design is not signed off: on the present outline the partition
passes sign-off (run 54), and the top has not been routed.

![the top after routing](runs/ebu_top_route_run40.png)

The picture is `ebu_top` after detailed routing (run 40 of runs/runs.rst), on
the earlier outline of 454.152 x 194.40 um: the top column in the west, the
four partitions in two rows facing the central channel, the east strip with
the pooled-vector pins. The present outline is 434.280 x 216.00 um (2.01 to
1, 93,805 um2, 3.7% over the specification's 90,500 um2). On the 418.296 um
outline before it the top's detailed routes (runs 47, 51 and 57) did not
converge in the column's middle, so the column was widened from 120 to 136
um; the top has been placed and taken through the tree stage on it (run 59),
and its first global route overflowed in the central channel.

## Targets and results

Partition figures are from run 54 on the present outline, top figures from run
40, the last top routed, on the earlier outline. The partition's sign-off run
was made on the files of commit e36f205, the top's on the frozen RTL of commit
5d01209, before the two RTL changes and the new settings described below.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.0355 ns; top -0.074 ns, 426 endpoints (open) | sign-off, runs 54 and 40 |
| hold at FF | met | partition +0.0053 ns; top +0.0003 ns; flat -2.0 ps into a partition's input (open) | sign-off, runs 54 and 40; `make flat-timing` on run 40 with run 42's partition |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 201 (two-sample bags 241) | bench `test=single` |
| hit latency | at most 16 cycles | 15 with four lanes | `make latency` |
| partition size | about 23,000 cells at 52% | 18,154 cells at synthesis, 52.4% placed, 57.6% routed | run 54 |
| top size | at most 54,000 cells synthesized | 50,714 at flow synthesis (estimate 18,000) | commit d568735 |
| outline | about 2:1, long side north; partition at most 13,800 um2, die at most 90,500 um2 | partition 136.08 x 100.44 um (13,668 um2); die 434.280 x 216.00 um, 2.01 to 1 (93,805 um2, over the goal: open) | `make check-floorplan`, runs 54 and 59 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean on the earlier outline | sign-off, runs 54 and 40 |
| static IR drop | 0.75% partition, 2.25% top, 3% in all | partition 0.545% VDD, 0.499% VSS (M5 straps every 4.32 um; 0.793% on VSS in run 45); top: sign-off 1.6d 2.62% VDD and 2.38% VSS at the tag SRAMs (open), the project's `make check-ir-ebu_top` 1.59% and 1.46% | sign-off, runs 54 and 40 |
| clock slew | 40 ps | partition met, worst 24.3 ps at TT; top: 7 register clock pins over 40 ps at TT, worst 71.3 ps (open) | sign-off, runs 54 and 40 |
| data slew | 90 ps | partition met, worst 84.6 ps at SS; top 90 pins over at SS, worst 0.120 ns (open) | sign-off, runs 54 and 40 |
| trunk layers | at least 95% on M5 and M6 (partition), M6 and M7 (top) | partition 95.3%; top 77.0% (clk) and 51.1% (hclk) (open) | `make check-trunk-LEVEL`, runs 54 and 40 |
| SLVT share | at most 28% | partition 1.3%, top 13.1% | `make check-vt-LEVEL`, runs 54 and 40 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 98.7% and 98.0% | `signoff run --only coverage` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff run --only mutants`, commit d568735 |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors cannot change a port (chapter Testbench) | `signoff run --only mutants`, commit d568735 |
| protocol models | no error, under five minutes each | pass, 139 s and 89 s | `make model` |
| lanes | 4 planned, 2 accepted | 4 (two lanes miss latency and throughput, see the review table) | rtl/ebu_pkg.sv |

## What is closed and what is open

The RTL of both levels, the specification, the protocol models, the
self-checking bench with its reference model, the flow from synthesis to GDS
with an ECO stage on the routed database, the hand-off views and the project's
own checks are in place. RTL freeze is declared in the specification (chapter
Specification, section RTL freeze); two changes followed it, each with its
reason: the miss queue's release pick, which took the top's worst setup path
off the tag SRAMs' addresses (run 40's sign-off report), and the parity
counter, which now counts every partition's report as the interface chapter
states (a failing bench step).

The outline is now 434.280 x 216.00 um, 2.01 to 1 with the long side north
(it was 2.34 to 1, then 1.94 to 1 with a narrower top column). The partition
(run 54, by `make` at commit e36f205) is routed clean to GDS and signed off:
`SIGNOFF PASS ebu_partition: 28 passed` (setup +0.0355 ns, hold +0.0053 ns,
slowest data pin 84.6 ps at SS, static drop 0.545% and 0.499%, routing, DRC,
LVS, clocks, power 54.28 mW). Its clock trunk is at 95.3% on M5 and M6, SLVT
1.3%, and its floorplan and scan shift checks pass. Run 49's 40 slow pins were
closed at their causes: the tree stage now splits clock branch nets whose
buffer loads spread over 30 um (the drain's gated roots each drove sixteen
leaf buffers), and the global route stage sizes up drivers whose nets its last
hold repair left slow, in place of another slew repair
(runs/ebu_partition_route.rst, runs 50 to 54).

The top has not been routed on a 2:1 outline. With a 120 um column (418.296
um die) its detailed routes did not converge (runs 47, 51 and 57; run 57 had
5,038 violations after ten iterations, almost all in the column's middle).
The column's wire comes from the miss queue's 64 flop entries, read through
eight one-hot read ports; a measured study of those ports found about 6% of
the queue's logic removable, at a loss of throughput, so the column was
widened to 136 um instead, and the die is now 3.7% over its area goal (open in
`signoff/pending`). On the wider column (runs 58 and 59) the placement stage
moves input-port registers beside their ports (the credit register had been
placed 382 um from `pool_tready`), and its spread of the repaired placement
leaves the column's middle at 46% against run 57's 51.5%. Run 59's tree stage
ended at -0.032 ns and +0.010 ns with that middle at 50.5% (run 57: 56.4%),
but its global route overflowed in the central channel, because the spread
had also moved the command bus's repeaters and split its trees in the column
(616 nets crossing the channel against 422). The spread now holds the cells
east of the partitions in place (403 crossings). Run 60 by make with it ends
its tree stage with the column's middle at 49.0% but setup at -0.086 ns (TNS
-14.0 ns), while a trial without any spread meets setup (+0.013 ns) with the
middle at 56.8%, as full as run 57's, and its first global route ends
without overflow. Run 60's placement lies in vertical stripes of dense and
sparse rows, so the top's settings now leave the spread off. Neither is
detail routed yet; runs/ebu_top_outline.rst has the runs, the trials and the
figures. The last
routed top, run 40 on the earlier outline, ended `SIGNOFF OPEN ebu_top: 26
passed`, with these items open and listed in `signoff/pending`:

- slack: setup -0.074 ns at SS (426 endpoints), the worst path through the
  miss queue's shared entry pick into a tag SRAM's address, now removed in
  the RTL; hold is met;
- electrical: 90 data pins over 90 ps at SS, in four classes (runs/ebu_top_route.rst);
- clocks: 7 register clock pins over 40 ps at TT on one leaf repair buffer;
- ir: 2.62% on VDD and 2.38% on VSS against 2.25%, read by sign-off 1.6d on
  run 40's unchanged inputs, the worst at the top's own tag SRAMs in the
  column (the earlier sign-off version read 2.97% at a partition's middle,
  which the row had put down to the check's treatment of the partitions'
  pins). The row is now a plain open item: the project's own check `make
  check-ir-ebu_top` (tests/ir_spread.tcl), which draws each partition's power
  at the V6 arrays on its own pins, reads 1.59% with its worst at the same
  SRAMs, and the difference has not been traced.

The present outline adds a fifth open item, `goals`: the die is 93,805 um2
against the specification's 90,500 um2, the price of the 136 um column.

The own checks add the top's trunk share (77.0% for clk, with pin access,
delay-cell chains and clock-gate outputs as its causes) and the flat timing
(hold -2.0 ps into a partition's input pin, where the partition's timing
model reads 12 ps better than flat timing) as open.

## Hand-off views

`make handoff` writes the views of each level to `build/handoff/LEVEL/` from
the level's final database (`build/LEVEL/6_final.odb`) and the sign-off run
that read it (`build/signoff/LEVEL`). It stops when the database, the GDS,
the SDC or a hardened block's views differ from the files that sign-off read,
or when that run ended other than PASS or OPEN. `make signoff` builds the views after its
sign-off runs. Other folders can be named with `HANDOFF_BUILD_LEVEL`,
`HANDOFF_SIGNOFF_LEVEL`, `HANDOFF_SDC_LEVEL` and `HANDOFF_DIR`.

| view | file | written from |
| --- | --- | --- |
| GDS | `LEVEL.gds` | `6_final.gds` as sign-off read it, made by `flow/gds.py` from the final database with the kit's cell layouts and, in `ebu_top`, the partition's GDS in each of its four instances. The SRAMs are empty cells because the kit has no layout for them. |
| LEF abstract | `LEVEL.lef` | the final database (`write_abstract_lef -bloat_occupied_layers`); in `ebu_top` the M7 obstruction is cut into strips that leave the reserved tracks of the network on chip open |
| netlist | `LEVEL.v` | the final database, without taps and fill |
| netlist with physical cells | `LEVEL_physical.v` | the final database, every cell with its supply pins |
| SPEF | `LEVEL.spef` | sign-off's own extraction of the final database with the kit's `rcx_patterns.rules`. The kit has one RC set, so the file serves every corner. |
| Liberty (estimate) | `LEVEL_slow.lib`, `LEVEL_fast.lib`, `LEVEL_typical.lib` | `write_timing_model` on the final database with `LEVEL.spef` and the `func` SDC without its driving cell, one corner in each OpenROAD session. The SRAM arcs come from the kit's fakeram and fakeregfile Liberty, which exists at the typical corner only and is read at all three. |
| SDC | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the committed SDC in each mode, read on `LEVEL.v` with ideal clocks, keeping the clocks, case analysis, port delays, drivers, loads, transition limits and port and clock exceptions |
| manifest | `manifest.tsv` | file, bytes, sha256, source file and the source's sha256 |

The views of `ebu_top` rest on the partition's views in
`build/handoff/ebu_partition/`, so its Liberty is an estimate as well. The
port delays in each SDC count from the mean clock arrival at the block's
registers. Only the functional mode has a timing model.

A folder is checked against its manifest with

```
awk -F'\t' 'NR>1 {print $3"  "$1}' manifest.tsv | sha256sum -c
```

The target was tried on copies of partition run 42 and top run 40, before
the present outline: on run 42 the Liberty and LEF views were byte-identical
to the flow's views that run 40's top sign-off read, and on both runs the
SPEF matched the flow's `6_final.spef` except for its `*DATE` line. On the
present outline, `make handoff-ebu_partition` wrote the partition's views of
run 54 after its sign-off run, whose database, GDS and SDC it matched; the
top's views have not been written on this outline.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, one module per file, with wrappers for SRAMs, clock gates, synchronizers and reset copies in rtl/lib/ |
| models/ | behavioral models of the kit's memory macros, for simulation |
| tb/, model/ | the self-checking top-level testbench and its reference model |
| model/protocol/ | Murphi models of the cache protocol (`make model`) |
| flow/, mk/ | the Yosys and OpenROAD flow, one script per stage, the hand-off views and the make rules |
| signoff/ | sign-off configurations, the locked limits, the feed points and the list of open items |
| doc/ | the specification, interface, integration notes, control, protocol models, testbench, constraints and review table |
| runs/ | the table of runs, run records, pictures and report excerpts |
| tests/ | the project's own checks (scan shift, four-state reset, hit latency, floorplan, SLVT, trunk layers, flat timing, the top's static drop with the partitions' power spread, the miss queue's release pick), unit benches and test cases |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
rumur (for `make model`) and the sign-off command `signoff`. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

```
make ci            # what every landing runs
make signoff       # every level to GDS, sign-off, hand-off views and the own checks, hours
make handoff       # the hand-off views from the signed-off databases
make checks        # the own checks on the present databases
make latency       # hit-latency monitor over every bench run
make model         # protocol models, about five minutes, outside CI
make LEVEL-STAGE   # one stage: synth floorplan pdn gpl place cts grt route eco final gds views
```

`make ci` is the test command. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow through
placement with its entry checks, the floorplan check and the grade check,
`signoff run --early` at both levels and the proof of the miss queue's release
pick. Open items are listed in `signoff/pending`.
