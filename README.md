# LATEEN-EBU

LATEEN-EBU is the embedding-bag lookup and pooling unit of a recommendation
inference accelerator. Sparse IDs with BF16 weights and bag tags arrive on a
64-bit AXI4-Stream. The unit hashes each ID, looks it up in a four-way,
256-row hot-row cache, fetches missing 128-byte rows over a 256-bit AXI4 read
port, and pools every bag in FP32 across four identical `ebu_partition`
instances under `ebu_top`, each owning 16 of a row's 64 dimensions. Pooled
vectors leave on a 512-bit AXI4-Stream, and configuration is a 32-bit
AHB-Lite slave. The target is ASAP7 at 800 MHz for a seven-year long-life
grade. The design is not signed off: the partition passes sign-off (run 69),
though 16 pins of its clock tree read over the grade's 40 ps clock slew
limit, which sign-off does not read there (section Known issues), and the top's sign-off run on the present outline (run 63) ends `SIGNOFF OPEN
ebu_top`, with every item that fails listed in `signoff/pending`. The top's
detailed route does not converge in the middle of the top column, where the
miss queue's read ports fan out, so its routing, DRC and LVS stay open, and
its hand-off views are written from run 63's database.

![the top after its first pass of detailed routing](runs/ebu_top_final_run63.png)

The picture is `ebu_top`'s final database of run 63 (runs/runs.rst): the top
column in the west with its wiring, the four partitions in two rows facing
the central channel, and the east strip with the pooled-vector pins. The
detailed route ended after its iteration 2 as a first pass to sign-off. The
die is 434.280 x 216.00 um (2.01 to 1, long side north, 93,804 um2, 3.7% over
the specification's 90,500 um2).

## Targets and results

Partition figures are from run 69 and its sign-off run. Top layout figures are from run 63's sign-off run, on a route that
ended after its iteration 2 with the router's violations kept, so the top's
timing, slew and drop figures are those of an unfinished route.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | partition +0.0331 ns; top -0.101 ns on 741 endpoints (open), -0.030 ns at its global route | sign-off, runs 69 and 63 |
| hold at FF | met | partition +0.0036 ns; top +0.0077 ns | sign-off, runs 69 and 63 |
| sustained throughput | at least 125 rows per 1,000 cycles, 240 with four lanes | 246 | bench `test=workload` |
| one-sample bags | at least 125 | 201 (two-sample bags 241) | bench `test=single` |
| hit latency | at most 16 cycles | 15 with four lanes | `make latency` |
| partition size | about 23,000 cells at 52% | 18,154 cells at synthesis, 52.4% placed, 57.0% routed | run 69 |
| top size | at most 54,000 cells synthesized | 50,793 at flow synthesis (estimate 18,000) | runs 62 and 63 |
| outline | about 2:1, long side north; partition at most 13,800 um2, die at most 90,500 um2 | partition 136.08 x 100.44 um (13,668 um2); die 434.280 x 216.00 um, 2.01 to 1 (93,804 um2, over the goal: open) | `make check-floorplan`, runs 69 and 63 |
| DRC, LVS, antennas, routing | clean | partition clean, and no metal gap under its layer's spacing over the whole die; top not clean (open): 27,834 routing rule markers and 5,141 shorts, 3,243 DRC markers in the windows drawn, 1,001 LVS shorts, from the unfinished route, and over the whole die gaps under the spacing on M1 to M7, all at the router's own violations (known issue) | sign-off, runs 69 and 63; `make check-space-LEVEL`, runs 69 and 68 |
| static IR drop | 0.75% partition, 2.25% top, 3% in all | partition 0.532% VDD, 0.549% VSS; top 2.498% VDD and 2.547% VSS at the middles of `u_part1` and `u_part2`, where sign-off draws each partition's current (open); the project's `make check-ir-ebu_top`, with that current at the partitions' landings, 2.50% and 2.18% at a tag SRAM (open) | sign-off and own check, runs 69 and 63 |
| clock slew and port registers | 40 ps; port registers within 5% of the period of the mean | partition register clock pins met, worst 26.5 ps at TT, but not all of the tree's own pins: 16 over 40 ps at SS, worst 45.4 ps (known issue); top register clock pins met, but 503 pins of its clock network over 40 ps at SS, worst 108.5 ps (known issue), and one port register 64.5 ps from the mean at SS against 62.5 ps (open) | sign-off, runs 69 and 63; `make check-clock-slew-LEVEL`, runs 69 and 68 |
| data slew | 90 ps | partition met, worst 84.9 ps at SS; top 131 pins over at SS, worst 146 ps (open) | sign-off, runs 69 and 63 |
| trunk layers | at least 95% on M5 and M6 (partition), M6 and M7 (top) | partition 95.1%; top 77.5% (clk) and 84.3% (hclk) (open) | `make check-trunk-LEVEL`, runs 69 and 63 |
| SLVT share | at most 28% | partition 1.3%, top 14.6% | `make check-vt-LEVEL`, runs 69 and 63 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 98.7% and 98.0% | `signoff run --only coverage` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff run --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors cannot change a port (chapter Testbench) | `signoff run --only mutants` |
| protocol models | no error, under five minutes each | pass, 139 s and 89 s | `make model` |
| lanes | 4 planned, 2 accepted | 4 (two lanes miss latency and throughput, see the review table) | rtl/ebu_pkg.sv |

## What is closed and what is open

The RTL of both levels, the specification, the protocol models, the
self-checking bench with its reference model, the flow from synthesis to GDS
with an ECO stage on the routed database, the hand-off views and the project's
own checks are in place. RTL freeze is declared in the specification (chapter
Specification, section RTL freeze), which lists the three changes that
followed it and the report or failing bench step behind each.

The partition is routed clean to GDS and signed off: `SIGNOFF PASS
ebu_partition: 29 passed` (run 69, built by `make` with the clock tree for the 40 ps
limit at every tree pin: setup +0.0331 ns, hold +0.0036 ns, slowest data pin
84.9 ps at SS, slowest register clock pin 26.5 ps at TT, static drop 0.532%
and 0.549%, routing, DRC, LVS, clocks, power 53.85 mW). Its clock trunk is
at 95.1% on M5 and M6, SLVT 1.3%, and its floorplan and scan shift checks
pass. Its clock slew check fails on 16 pins of the tree itself, worst
45.4 ps at SS (section Known issues); run 65, the tree before, had 244 over,
worst 78.3 ps.

The top's constraints set 91 ps of setup and 31 ps of hold uncertainty on the
checks clocked at the partitions' clock pins: the clock's 35 ps and 10 ps
plus margins for the partition's timing model, which carries no derates and
reads up to 55.0 ps (setup) and 20.1 ps (hold) better than the partition
(`make check-model-margin`, constraints chapter). In scan shift `hclk` is
timed as synchronous to `clk`, so that the lockup latch's path into the
`hclk` flops is checked (`make check-sdc-ebu_top`).

Run 63 is the top by `make` with these constraints on run 61's partition
views. Before its first global route, repair buffers in crowded 10 um bins
move toward their loads and the cells there keep a free site on each side
(`flow/settings/ebu_top.grt.tcl`); its global route ends without overflow at
-0.030 ns and +0.015 ns. Its detailed route ends after iteration 2 as a first
pass to sign-off (`flow/settings/ebu_top.route.tcl`), with 24,761 violations
kept, so that the rest of sign-off reads the present outline. Run 64 ran the
router's schedule on from the same global route: 2,798 violations were left
after iteration 12, 92% of them in a strip of 20 by 30 um at the column's
east middle, where the fanout trees of the miss queue's read-port selects and
entry fields meet, and each iteration there took longer for less gain
(runs/ebu_top_constraints.rst). The route has now missed on four different
attempts (runs 51 and 57 on the 120 um column, 62 and 64 on the 136 um one),
so the hand-off goes on from run 63's database, and the design is not signed
off. Fewer read ports in the miss queue, an RTL change, is the untried cause
fix.

Run 63's sign-off run ends `SIGNOFF OPEN ebu_top`, its figures recorded in
`runs/signoff.csv`. Run 68 laid the top out again with run 63's flow on run
65's partition views (run 61's flow, rebuilt) and repeats run 63's figures at every stage; the
project's spacing and clock slew checks on it are in section Known issues.
The top has not yet been laid out on the views of partition run 69, whose
tree changed after run 68.

Every open item stands in `signoff/pending` under the item that fails, with
run 63's figure:

- routing, drc and lvs: 27,834 routing rule markers and 5,141 shorts; 3,243
  DRC markers in 16 rules in the deck's 194 of 968 windows; 1,001 LVS shorts,
  VDD to VSS among them. All come from the unfinished route in the column's
  middle.
- slack: setup -0.101 ns at SS in `func` on 741 endpoints (TNS -20.7 ns),
  from the miss queue into the ingress head's `act_tag` and `read_id`
  registers, whose wires cross the unfinished middle; -0.030 ns on the same
  endpoints at the global route. Hold is met at +0.0077 ns.
- electrical: 131 data pins over 90 ps at SS, worst 146 ps.
- clocks: one port register 64.5 ps from the mean arrival at SS, against
  62.5 ps; the clock slew is met.
- ir: 2.498% on VDD and 2.547% on VSS against 2.25%, at the middles of
  `u_part1` and `u_part2`, where sign-off draws each partition's whole
  current. The project's `make check-ir-ebu_top` draws it at the partitions'
  V6 landings and fails too, at 2.50% on VDD at a tag SRAM; M5 straps every
  1.08 um over the SRAMs read 2.10% on the same database and wait for the
  next layout (runs/ebu_top_grid.rst).
- goals: the die is 93,804 um2 against 90,500 um2, the price of the 136 um
  column.
- the project's checks: the top's trunk share (77.5% for clk, 84.3% for
  hclk), its drop with the partitions' power at their landings (2.50% on
  VDD, above) and flat timing's setup (-101.3 ps, the top's own miss); flat
  hold passes at +5.3 ps.

## Known issues

These faults break the kit's rules or the grade, and `signoff` does not
show them, so they stand here and not in `signoff/pending`. Each is named
as in the sign-off terms, and the project's own check that shows it is
given.

| item | fault | figure | check |
| --- | --- | --- | --- |
| `ebu_top` M1.S.1 | two M1 edges closer than 18 nm | 28 gaps over the whole die, all in the column, the first at (20.078, 65.780) and (76.636, 84.140) um (run 68) | `make check-space-ebu_top` |
| `ebu_top` M2.S.1 | two M2 edges closer than 18 nm | 628 gaps, 621 of their markers in the column and 7 in the channel (run 68) | `make check-space-ebu_top` |
| `ebu_top` M3.S.1 | two M3 edges closer than 18 nm | 2,409 gaps, 4,137 of their 4,197 markers in the column, 42 in the channel and 18 in the east strip (run 68) | `make check-space-ebu_top` |
| `ebu_top` M4 to M7 spacing | edges closer than 24 nm (M4, M5) or 32 nm (M6, M7) | 529, 197, 54 and 8 gaps, outside the windows that sign-off's DRC item draws as well as inside them (run 68) | `make check-space-ebu_top` |
| `ebu_top:electrical:slew/func/SS`, `slew/shift/SS`, at clock pins | pins of the top's clock network over the SDC's 40 ps clock-path limit | 503 of 15,596, worst `clock_trunk_0/A` 108.5 ps, then the column's leaf buffers up to 89.2 ps (run 68) | `make check-clock-slew-ebu_top` |
| `ebu_top:electrical:slew/func/TT`, `slew/shift/TT`, at clock pins | the same at the typical corner | 55, worst `clock_trunk_0/A` 105.5 ps (run 68) | `make check-clock-slew-ebu_top` |
| `ebu_top:electrical:slew/func/FF`, `slew/shift/FF`, at clock pins | the same at the fast corner | 45, worst `clock_trunk_0/A` 105.2 ps (run 68) | `make check-clock-slew-ebu_top` |
| `ebu_partition:electrical:slew/func/SS`, `slew/shift/SS` | tree pins over the SDC's 40 ps clock-path limit at the slow corner | 16 of 5,006 clock pins on four nets, worst `clkbuf_branch_3/A` 45.4 ps (run 69) | `make check-clock-slew-ebu_partition` |
| `ebu_partition:electrical:slew/func/TT`, `slew/shift/TT` | the same at the typical corner | 4 pins, worst `clkbuf_4_8__f_clk_regs/A` 42.5 ps (run 69) | `make check-clock-slew-ebu_partition` |
| `ebu_partition:electrical:slew/func/FF`, `slew/shift/FF` | the same at the fast corner | 4 pins, worst `clkbuf_4_8__f_clk_regs/A` 44.0 ps (run 69) | `make check-clock-slew-ebu_partition` |

The kit's deck drops an M1 to M3 spacing marker that touches an edge
shorter than 36 nm, such as a wire's end, and sign-off runs it on a sample
of windows of a large die. `make check-space-LEVEL` measures every gap of
the level's GDS on M1 to M9 against the layer's smallest spacing, over the
whole die, and `make check-space-cases` holds it to a layout with known
gaps (`tests/cases/space_cases.py`), on which the deck itself reports none
of the three M1 and M3 gaps. The check passes on partition run 69's GDS
(717,126 M1 shapes). Run 68 is the top laid out again by `make` with run
63's flow on run 65's partition views, and it repeats run 63's figures at
every stage. On its GDS the check finds gaps on M1 to M7 (table above), and
the centre of every marker lies within 0.05 um of a violation that the
detailed router reports; none lies inside a partition. They are the
unfinished route's, whose violations stand open in `signoff/pending`
(runs/ebu_top_space.rst).

Sign-off's clock slew item reads the register clock pins. The grade's limit
holds on every clock net, and `make check-clock-slew-LEVEL` reads every
input pin that a clock reaches, tree buffers and clock gates included, on
the final database with the flow's extraction, one corner and one mode a
session. The partition's tree is built for that limit: the tree builder's
buffers up to BUFx12f, branch nets split from 20 um, clock gates one size up, each slow
clock driver made stronger on placement estimates, a buffer beside the
`clk` port (`flow/clock_slew.tcl`), and the ECO stage's threshold swaps on
clock drivers whose loads read over 36 ps. In run 69 that left 16 pins over
40 ps at SS, on four short nets of the trunk: two of the register tree's
second level (BUFx24 drivers at SLVT, the largest and fastest, with loads
3 to 8 um away), the root of one `half_clk` tree and one net of the
`held_clk` tree. On the two register-tree nets, whose wire was read, each
load is reached through a stack of four or five vias from M5 and M6, and
at the fast corner the worst pin reads as slow as at the slow one, so the
wire sets the edge (runs/ebu_partition_clock_slew.rst). Splitting these
nets or routing them lower would move the arrival of a quarter of the
registers or the trunk's share, which is 95.1% against 95.0%; neither was
tried. The top's tree is not built for the limit: on run 68 its worst clock
pin is the input of the trunk's first buffer, driven from the `clk` port
through the SDC's driving cell (108.5 ps at SS), and sign-off's electrical
item reads that pin only against the 90 ps data limit (open in
`signoff/pending`). The partition's repair has not been tried on the top.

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
run 61 after its sign-off run, whose database, GDS and SDC it matched, and
`make handoff-ebu_top HANDOFF_THREADS=8` wrote the top's views of run 63
after its sign-off run (`SIGNOFF OPEN`) in 7 minutes, their manifest
checking. The top's views carry run 63's open items: its routing is not
clean, and its timing rests on wires that detour round the unfinished
middle of the column.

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
| tests/ | the project's own checks (scan shift, four-state reset, hit latency, floorplan, SLVT, trunk layers, flat timing, the top's static drop with the partitions' power spread, the miss queue's release pick, the partition model's margins, the top's constraint cases, metal spacing over the whole die, slew at every clock pin), unit benches and test cases |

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
`signoff run --early` at both levels, the proof of the miss queue's release
pick and the metal spacing check on its own test layout. Open items are listed in `signoff/pending`.
