Partition clock tree and routing
================================

The partition was taken from the placed database (run 4) through the clock
tree, global and detailed routing, fill and the GDS, each stage by its own
script in ``flow/``. The figures below are from those scripts run one at a time
on the stage before, with 4 threads.

Clock tree
----------

The tree is built from ``clk`` with sink clusters of at most 12 registers
within 20 um, and ``BUFx4`` to ``BUFx16f`` buffers. The 12 clock pins of the
data SRAMs and register files are taken off the clock before the tree is built,
because the tree builder would otherwise put them on a macro tree of their own.
Each pin is then hung on the register tree by two buffers of its own, one in
parallel with the nearest branch buffer and one on the row nearest the pin.

The first attempt put a single buffer on the input net of the nearest leaf
buffer. That buffer sat up to 40 um from its driver, and the SRAM clock arrived
70 ps after the flops at the fast corner:

.. code-block:: text

     1   26.83   29.07   61.32  176.82 ^ clkbuf_macro_7/Y (BUFx8_ASAP7_75t_L)
                 28.83    8.82  185.65 ^ u_slice.g_sram[3].u_sram.u_macro/clk (fakeram7_256x34)
                                -53.25   slack (VIOLATED)

With the two buffers the SRAM clock arrives about 35 ps after the mean of the
flops at the fast corner (168 ps against 120 to 150 ps), and the SRAM clock
pins read about 31 ps of transition at the slow corner.

Hold repair after the tree inserted 4,429 buffers (4.6% of cell area) for
2,910 failing endpoints. Almost all of them are scan inputs, where the chains
cross between gated and free branches of the tree. The gated branches reach
their flops up to 57 ps before the free branch at the fast corner, and a flop
that feeds the next one's ``SI`` directly has about 30 ps of clock-to-output to
cover that skew, the 10 ps of uncertainty and the 8 ps of hold margin.

Global route
------------

Global routing met no overflow on M2 to M6 with the adjustments of the
settings file. Four faults of the first runs were fixed in ``flow/grt.tcl``:

* The constraints were read before any parasitics were estimated, so
  ``at_mean_arrival`` chose its reference register on latencies without wire.
  On routed wires that register was 70 ps later than the output registers of
  the drain chain, and setup read -0.121 ns (TNS -36.2 ns). The constraints are
  now read a second time after the first global route, as sign-off reads them
  on the final layout, and the mean arrival measured then is 232 ps at the slow
  corner.
* Incremental routes after repair detoured round the wires already in place.
  One net of 42 um read 30.6 fF, against 8.0 fF when routed afresh, and its
  loads saw 345 ps of transition. The repaired netlist is now routed again in
  full and its slew repaired once more.
* Leaf clock nets to registers in the channels between SRAM pairs detoured on
  M2 and M3 (118 um for a net of 17 by 12 um), and 20 register clock pins read
  up to 135 ps. Each leaf net whose registers exceed 36 ps gets a buffer at the
  centre of those registers, after the first route and again after the last.
* The padding used at placement left 153 cells unplaced after repair
  (DPL-0036), so legalization in this stage runs without it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ns
     - hold WNS, ns
     - cells
     - utilization
   * - placement (run 4)
     - +0.092
     - -0.017 (ideal clocks)
     - 20,274
     - 53.2%
   * - clock tree
     - +0.061
     - +0.004
     - 25,574
     - 57.5%
   * - global route, constraints read before parasitics
     - -0.121
     - -0.015
     - not kept
     - not kept
   * - global route, constraints read on routed wires
     - +0.008
     - +0.007
     - 27,255
     - 58.6%
   * - final, extracted
     - +0.033
     - +0.004
     - 27,255
     - 58.6%

Setup is at the slow corner and hold at the fast corner, both with the
grade's derates and with ``scan_en`` released as in the rest of the flow.
Utilization counts cells, taps and macros over the core, without fill.

Detailed route
--------------

Detailed routing of the global-route database took 63 minutes on 4
threads and ended with no violation after 8 iterations (5,152 markers after
the first). The final stage filled every row with LVT, SLVT and RVT fillers
(the clock gates are RVT, and the placer needs a filler of each implant),
extracted the wires with the platform's rules and wrote the GDS through
KLayout. The kit has no layout for its fake SRAMs, so both macros are empty
cells in the GDS and are read as black boxes.

The whole sign-off run on that GDS, ``signoff run signoff/ebu_partition.toml
-j 6 --out build/signoff/full_ebu_partition``, passed placement, grid, macros,
routing, drc, lvs, parasitics, corners, slack, clocks, sdc, constrained,
exceptions, equiv, crossings, bench, coverage and mutants:

.. code-block:: text

   setup_slack_ns=0.03029   hold_slack_ns=0.0045   clock_slew_ps=25.6
   clock_skew_ns=0.068      port_skew_ns=0.024     clock_latency_ns=0.220
   router_violations=0      drc_violations=0       utilisation_pct=58.6

Power and IR drop could not run at first, because ``power.workload`` named
``test=workload`` and the bench's run is ``test=workload,seed=2``. With that
name, ``--only power,ir`` gave 54.5 mW (47.3 mW of it in the macros) and
0.72% of static drop on VDD, against the partition's share of 0.75%.

The electrical check failed on two counts that are the flow's. Fourteen pins
read between 90 and 99 ps at the slow corner, the worst the clock pin of
``u_slice.g_sram[6]``, whose net from its second buffer detoured at global
route (123 ps there). The repair of slow leaf clock nets took the position of a
macro pin from the macro's origin, so its buffer was placed about 40 um from
the pin. It now takes the pin's own shape, which brought that pin to 53 ps at
global route, and repair after global route now keeps 20% of slew margin. The
second count is 154 ports (``chain_in_bag`` and others) that reach logic with
no buffer between. Placement now runs ``buffer_ports`` on inputs and outputs.
Run first after ``scan_en`` had been released, it buffered that port too, and
the fanout limit on the port no longer reached the enable's loads. Repair then
built a chain of over 30 buffers again and setup read -0.465 ns (TNS
-146.2 ns). Ports are now buffered while ``scan_en`` is still under case
analysis, which ``buffer_ports`` skips:

.. list-table::
   :header-rows: 1

   * - placement
     - port buffers
     - setup WNS, ns
     - hold WNS, ns
     - cells
     - utilization
   * - run 4
     - none
     - +0.092
     - -0.017
     - 20,274
     - 53.2%
   * - ``scan_en`` buffered
     - 870
     - -0.465
     - -0.017
     - 21,102
     - 53.7%
   * - ``scan_en`` left to its own tree
     - 869
     - +0.071
     - -0.017
     - 21,139
     - 53.7%

The last placement passed ``make flow-ci`` and the early sign-off run. Neither
fix has been taken through the clock tree and routing yet.

Four further failures are not in the layout. ``structure`` finds
``chain_in_last`` unread in the RTL. ``rtl`` finds 90 registers and 126 macro
inputs of the final netlist whose next state differs from the RTL, while
``equiv`` proves the final netlist equal to the synthesized one, so the
difference lies between the RTL and synthesis (50 registers of the netlist and
2 of the RTL have no partner by name). ``gatesim`` fails all 24 runs (12 on each
netlist) from the all-ones start only, each with the same assertion in the
top's ``ebu_ingress.sv`` line 232. ``record`` needs a row of this run in
``runs/signoff.csv``.

What was not checked
--------------------

The database that was signed off came from the placement of run 4 and from
``flow/grt.tcl`` before the two electrical fixes above. The placed database in
the build folder is now the one with port buffers, so the stages after it no
longer match it. None of the stages after placement has yet been
run through ``make``, which would rebuild them all from the floorplan because
the settings file changed. Clock wire on the trunk layers was measured on the
routed database at 4,176 um of M5 and M6 in 4,548 um of wire above the leaf
buffers (91.8%), counting the SRAM clock nets as leaves. The rest is short
M2 to M4 pieces where the trunk reaches buffer pins, and the 95% target is not
met. The timing views were written from the routed database one corner a
session, and have not been read by the top.

Run 16: the partition rebuilt by make
-------------------------------------

The whole partition was then rebuilt from synthesis by ``make
ebu_partition-gds ebu_partition-views`` with the flow as committed (buffered
ports, SRAM clock leaves repaired at the pin, 20% repair margin after global
route, ``scan_en`` timed over eight periods). The clock tree read +0.040 ns,
global routing +0.004 ns with no overflow, and detailed routing ended with no
violation. ``signoff run signoff/ebu_partition.toml --record`` on it:

.. code-block:: text

   PASS  slack, clocks, electrical, drc, lvs, routing, placement, grid, power, ir,
         macros, equiv, structure, crossings, bench, coverage, mutants, size, sdc,
         constrained, exceptions, corners, parasitics
   OPEN  gatesim      0 of 24 items passed
   OPEN  rtl          4 of 6 items passed
   figures: setup_slack_ns=0.005404 hold_slack_ns=0.003672 power_mw=54.47 cell_area_um2=3937.8

The electrical failure of run 5 is gone, and ``chain_in_last`` is now
allowed as unread with its reason. ``gatesim`` no longer stops on the
assertion of ``ebu_ingress``, since the bench lets the resets fall after time
zero, but every run fails from a random start, where ``mem_arvalid`` was
still high one clock edge after ``rst_n`` fell. A second reset stage of the
top was cleared by the first stage, which can start low, so it kept its high
value until the first edge. Every stage is now cleared by ``rst_n`` itself,
and ``signoff run --only gatesim`` on the same databases then passed all 24
runs on both netlists. ``rtl`` is unchanged. The trunk share
reads 91.9% of 4,073.8 um on M5 and M6 (``make check-trunk-ebu_partition``),
and SLVT 0.5% of the standard cells.

Run 23: the present synthesis, rebuilt by make
----------------------------------------------

Synthesis now maps memories word by word and keeps the adder's rounding
register in its encoding (commit 768f086), and the partition was rebuilt by
make from synthesis (18,154 cells). Placement read +0.072 ns with ideal
clocks, the clock tree +0.032 ns, global routing -0.050 ns with no overflow,
detailed routing ended with no violation, and the final database read -0.027
ns setup (TNS -0.093 ns) and +0.004 ns hold. ``signoff run
signoff/ebu_partition.toml --record``:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.024 ns, chain_in_valid to u_drain.forward$_SDFFE_PN0P_/D;
                      11 of 8612 endpoints miss, by 0.04351 ns in all
   FAIL  electrical   slew/func/FF: 11 pins over; worst clkbuf_4_8_0_clk_regs/A 0.1109 ns
                      (at most 0.09); 19 pins over at SS, in both modes
   FAIL  rtl          nothing fails under the pending row ebu_partition:rtl: remove the row
   PASS  lvs, drc, gatesim, equiv, routing, crossings, exceptions, constrained, clocks, sdc,
         macros, corners, parasitics, grid, ir, power, coverage, bench, mutants, ...
   figures: synth_cells=18154 setup_slack_ns=-0.024 hold_slack_ns=0.003561 power_mw=54.538

The comparison of netlist and RTL passes (28 of 13,050 compare points rest on
20,000 random cycles rather than a proof), so its pending row is gone. The
worst setup path runs from the west-edge port ``chain_in_valid`` through 12
wire and repair buffers to the drain's ``forward`` register. The slew misses
are the inputs of the tree's level-four buffers: ``clkbuf_1_1_0_clk_regs``
(BUFx16f) drives eight BUFx16f and a macro clock buffer over the trunk, and two
clock-gate roots (BUFx12f) drive their subtrees the same way. The trunk share
read 93.4% of 3,820.1 um (``make check-trunk-ebu_partition``), the rest
mainly on the gated clocks' root nets (up to 9.5 um each on M2 to M4).

Run 24: an ECO stage that routed only the changed nets (failed)
---------------------------------------------------------------

A new stage, ``flow/eco.tcl``, extracts the routed database, repairs setup
and hold on those wires, gives each clock buffer whose loads see more than
80 ps a stronger buffer, and routes again. Its first form removed the wires
of the nets of new, resized or moved cells only (917 nets). The detailed
router then drew every net again beside the wires already there: 870,694
violations after the first pass, a broken net (``cmd_fill_inject[0]``) and a
crash. The stage now removes every signal wire and routes the whole
partition again on the updated guides.

Run 25: the ECO with the whole partition routed again
-----------------------------------------------------

The stage started from run 23's routed database at -27.1 ps setup and +3.6 ps
hold on its own extraction, with three clock buffers whose loads saw more than
80 ps. It took ``clkbuf_1_1_0_clk_regs`` from BUFx16f to BUFx24 (its loads at
110.9 ps) and two clock-gate roots from BUFx12f to BUFx16f, resized seven
cells for setup, added hold buffers at 14 endpoints, and routed all 28,622
nets again on the updated guides with no violation. It ended at +13.4 ps
setup and +4.3 ps hold; the three drivers were still over 80 ps. ``signoff
run`` on it gave setup +0.016 ns and hold +0.004 ns with slack passing, but
failed routing, drc and lvs: 7,814 M2 and 542 M3 minimum-area markers, 3,169
corner-spacing markers on M2 to M6, and three M2 pieces of the database
missing from the GDS. The stage had written its database after its last
extraction, which drops the router's patches; it now writes it before. The
clock-buffer slews remained at up to 0.109 ns at FF against 0.09 ns: a
stronger driver does not shorten the edge on that trunk wire, so the stage
now splits such a driver in two, each half of the loads on its own buffer.

Run 27: the ECO with split clock buffers
----------------------------------------

The stage split the three slow clock drivers (``clkbuf_1_1_0_clk_regs``, 7 of
its 14 loads to ``clkbuf_eco_split_1``; the two clock-gate roots, 8 of 16
each), repaired setup and hold, routed all 28,652 nets again (no violation
after the router's last pass) and wrote its database before the last
extraction. It ended at +24.8 ps setup and -0.2 ps hold on its own
extraction, with one clock driver still over 80 ps. The final stage read
+0.025 ns setup, 27,933 cells, 4,025 um2 at 59.0%. ``signoff run
signoff/ebu_partition.toml --record``:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.000219 ns, g_lane[2].u_lane.u_add.second_exponent[0]$_DFF_P_/QN
                      to g_lane[2].u_lane.u_add.first_both_zero$_DFF_P_/SI; 1 of 8612 endpoints
                      (the same in shift)
   FAIL  electrical   slew/func/SS: 7 pins over; worst clkbuf_eco_split_3/A 0.1086 ns (at most 0.09),
                      clkbuf_0_u_drain.g_entry[0].g_word[2].u_gate.gated_clk/A 0.1085 ns (same in shift)
   PASS  routing, drc, lvs, rtl, gatesim, equiv, crossings, clocks, sdc, constrained,
         exceptions, macros, corners, parasitics, grid, ir, power, bench, coverage, mutants, ...
   figures: setup_slack_ns=0.028904 hold_slack_ns=-0.000219 power_mw=54.542 cell_area_um2=3941

SIGNOFF FAIL with 25 checks passed; both failures are listed in
``signoff/pending`` (a run of ``--only slack,electrical`` reads them as open).
Routing, DRC and LVS are clean again now that the patches stay in the
database. The level-one trunk's slew is mended; the remaining slow pins are
on the two clock gates' output nets, where the ICGx1 gate now drives both
halves of its split root buffer, so the next step is to split below the root
buffer or give the gate a stronger cell. The trunk share reads 93.2% of
3,845.4 um (``make check-trunk-ebu_partition``), SLVT 0.9%
(``make check-vt-ebu_partition``).

Runs 35 and 36: two ECO attempts on run 27's routed database (not taken)
-------------------------------------------------------------------------

Both started from run 27's routed database (``5_2_route.odb``: setup -27.1
ps, hold +3.6 ps, three clock drivers over 80 ps) with two changes to the ECO
stage: a clock gate that drove a split root buffer alone was to get twice its
drive (ICGx1 to ICGx2), and the hold target was raised above the 5 ps that
had left -0.2 ps after the round's full detailed route. Neither result was
taken; the stage and the partition's settings are as in run 27, and the
partition's figures stay run 27's.

- Run 35, hold target 12 ps: 889 endpoints were below it, and the hold repair
  stopped at its limit of 2% new buffers (RSZ-0060, 617 buffers), which ends
  the stage.
- Run 35, hold target 8 ps: both gates went to ICGx2, the repair ended at
  +7.6 ps setup and +8.0 ps hold on the old route's extraction with 325 hold
  buffers, and 2,834 cells were new, resized or moved. The full detailed
  route of all 28,652 nets ended clean in five iterations (60 minutes), but
  the stage's own extraction then read setup -224.2 ps, hold -10.4 ps and two
  clock drivers still over 80 ps. The setup path runs from ``part_id[1]``
  through net ``_11616_``, which the new route drew at 216.7 um against 25.9
  um in run 27 for the same ten loads (its driver had moved 0.54 um); the
  hold path is a scan input in ``u_drain`` whose capture clock arrives 54 ps
  after the launch clock.
- Run 36, hold target 8 ps, only the changed nets routed again: unchanged
  cells were locked through legalization, and the wires of the 330 nets of
  the 339 new, resized or moved cells, and of nets whose pins changed, were
  removed. The detailed router stopped with a segmentation fault in its first
  iteration after ``checkConnectivity break, net cmd_weight[3]``, having
  printed degenerate segments (``bp.y() >= ep.y()``) of the kept wires.

The two open partition items (one scan input's hold by 0.2 ps and seven clock
pins over 90 ps) therefore stand as in run 27. Both runs show that the round's
full route can move a repaired net far from its estimate; a fix needs either a
check of the new route's timing with a second round, or an incremental route
that the router accepts.

Runs 41 and 42: threshold-voltage swaps after the ECO's route
-------------------------------------------------------------

The kit draws each cell alike at its three threshold voltages: the LEF of
``ICGx1_ASAP7_75t_R`` and of ``ICGx1_ASAP7_75t_SL`` differ only in the implant
layer of the obstruction (RVTN and RVTP against SLVTN and SLVTP), so a swap
keeps every pin where it is and needs no routing. Timing run 27's final
database with its extraction showed what swaps would do: the two clock gates
that drive split roots from 108.6 and 106.7 ps at their loads to 88.0 and 86.5
ps at L and 75.8 and 75.1 ps at SL; the scan input's hold from -0.22 ps to
+0.54 ps with its launching register (``second_exponent[0]``, an SDFHx2) at R,
whose own paths keep 237 ps of setup.

The ECO stage now ends with such swaps on its last extraction
(``flow/eco_swap.tcl``): a clock net's driver goes faster while its loads are
over 80 ps, and a hold endpoint under 2 ps gets a slower launching register
while that register has 80 ps of setup on its outputs before the swap; the
swaps go into the written database (which still holds the router's patches)
in a session of their own. After each swap the timer times everything again:
without that, its worst slack read -1264 ps against its own path report's
+24.7 ps.

Run 41 is the partition's make from run 27's routed database. The ECO's round
repeated run 27's (1,418 cells new, resized or moved, the full route clean,
+24.8 ps setup and -0.2 ps hold on its extraction) and then swapped:

.. code-block:: text

   eco: u_drain.g_entry\[0\].g_word\[2\].u_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, its clock loads at 108.6 ps, now 88.0 ps
   eco: u_drain.g_entry\[0\].g_word\[2\].u_gate.u_cell from ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its clock loads at 88.0 ps, now 75.8 ps
   eco: u_drain.g_entry\[2\].g_word\[3\].u_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, its clock loads at 106.7 ps, now 86.5 ps
   eco: u_drain.g_entry\[2\].g_word\[3\].u_gate.u_cell from ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its clock loads at 86.5 ps, now 75.1 ps
   eco: clkbuf_0_u_drain.g_entry\[0\].g_word\[3\].u_gate.gated_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, its clock loads at 80.5 ps, now 73.6 ps
   eco: g_lane\[2\].u_lane.u_add.second_exponent\[0\]$_DFF_P_ from SDFHx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_R, its hold endpoint at -0.22 ps
   eco: g_lane\[2\].u_lane.u_add.second_total\[23\]$_DFF_P_ left at SDFHx1_ASAP7_75t_SL with 58.0 ps of setup; the hold endpoint stays at 0.54 ps
   eco: 6 swaps, setup 24.7 ps, hold 0.5 ps, 0 clock drivers over 80 ps

The final stage read +0.028 ns setup and +0.001 ns hold. ``signoff run
signoff/ebu_partition.toml --record``: 25 checks pass; slack passes (setup
+0.027 ns at SS, hold +0.000535 ns at FF) and failed only because its pending
row had nothing left under it; electrical keeps one pin, a data pin:
``_21678_/A2`` at 91.1 ps at SS, on a net that an input port's BUFx3
(``input7521``) drives to its one load. Run 27's seven pins were most likely
the six on the two gates' nets (the gates' outputs and their two loads each)
and this one, which ``signoff/pending`` counted among the clock pins; run 27's
report is no longer at hand to confirm it. Static drop 0.718%, power
54.54 mW.

The stage's swaps now also take a data net's driver to a faster threshold
while a load's edge is over 85 ps. On run 41's final database that moves three
drivers (``input7521`` BUFx3 to SL, 91.1 to 82.9 ps; two registers at 86.9 and
85.9 ps to SL) with setup +28.2 ps and hold +0.5 ps. Run 42 is the partition's
make again from the ECO stage with it.

Run 42's ECO stage repeated run 41's round and made nine swaps: the five clock
swaps above, the three data drivers (the two registers from L to SL, their
loads at 86.9 and 85.9 ps, now 75.0 and 74.2 ps; ``input7521`` from L to SL,
91.1 to 82.9 ps), and ``second_exponent[0]`` from L to R for hold; the next
hold endpoint (0.54 ps, launched by ``second_total[23]`` with 58.0 ps of setup)
was left. The stage ended at +24.7 ps setup and +0.5 ps hold on its
extraction, the final stage at +0.028 ns and +0.001 ns, 27,933 cells, 4,025
um2 at 59.0%, SLVT 0.9% (``make check-vt-ebu_partition``).

``signoff run signoff/ebu_partition.toml --record`` on run 42 (``-j 6``, 11
minutes) first failed only on the two pending rows that had nothing left under
them (slack and electrical); with those rows removed from ``signoff/pending``
the same command ends:

.. code-block:: text

   SIGNOFF PASS ebu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +0.027 ns at SS, hold +0.000535 ns at FF, static drop 0.718% against
0.75%, 54.54 mW, 213,229 um of signal wire. The project's own trunk check
still fails at the partition (93.2% of 3,845.4 um on M5 and M6 against 95%,
``make check-trunk-ebu_partition``, unchanged from run 27, since the swaps
move no wire).

Run 43: the 136.08 x 100.44 um outline
--------------------------------------

The partition was built again from its floorplan on the outline that brings
the die to about 2:1, with the unchanged RTL and 8 threads (the flow's pinned
count for both levels from this run). The floorplan check's utilization reads
52.4%.

.. code-block:: text

   stage          setup WNS   hold WNS   cells    area, um2 (utilization)
   place          +0.083 ns   -0.015 ns  20,968   3,336 (52.4%)
   clock tree     +0.050 ns   +0.002 ns  26,622   3,892 (56.6%)
   global route   -0.009 ns   +0.008 ns  28,314   4,032 (57.7%), overflow 0
   detailed route, extracted: setup +16.9 ps, hold -2.1 ps, 0 violations (36 minutes)

Seven clock drivers read over 80 ps at their loads after the route, the worst
116.5 ps behind a drain word's clock gate, against three in run 42.

The ECO stage was run with a hold target of 10 ps, to leave room for the
detailed route that follows the repair. It put 467 endpoints under repair and
changed 4,946 cells, and its incremental global route of 6,907 nets was still
removing congestion after an hour, single-threaded, when it was stopped. With
the target back at 5 ps the repair changed 3,211 cells and 4,210 nets were
routed again, 25 minutes into which the stage was stopped once more, to take
the trunk rule below.

The trunk check on a route of this outline (by hand, without the ECO) read
92.4% of 3,916.0 um on M5 and M6. The global route's layer assignment moves an
edge below a net's layer range when no track in the range is free, and the net
keeps the lower layers from there. The tree builder's nets with their
double-spacing rule came through on the trunk layers, and five nets without a
rule put 102 um below M5. The partition now gives every trunk net that rule for
the global route and drops the clock rules before the detailed route, whose
double spacing lengthened the stubs down to the buffer pins. One detailed
route of the outline with both read 95.6% of 3,800.6 um, at a cost of setup
(+8.2 ps against +16.9 ps on the route's extraction) and of 407 more hold
buffers.

Run 45: the trunk rule, to sign-off
-----------------------------------

Run 43's clock tree database was routed again with the trunk rule (every trunk
net carries the tree builder's double-spacing rule for the global route, and
the clock rules are dropped before the detailed route).

.. code-block:: text

   stage            setup WNS   hold WNS   cells    area, um2 (utilization)
   global route     -0.005 ns   +0.008 ns  28,746   4,065 (58.0%), overflow 0
   detailed route, extracted: setup +8.2 ps, hold +1.0 ps, 0 violations (22 minutes on 8 threads)
   trunk on M5 and M6: 95.6% of 3,800.6 um (run 43's route: 92.4% of 3,916.0 um)

The ECO round, run first with a fresh global route in place of the incremental
one, took the routed database to -5.0 ps of setup and -25.2 ps of hold: the
fresh route moved the clock wires as well as the repaired nets. The stage was
set back to the incremental route, and the partition now ends with the
threshold swaps alone (``eco_rounds`` 0): 28 swaps, 10 clock-gate buffers from
L to SL, 14 registers from L to SL for their loads' slew and 4 launching
registers from L to R for hold.

.. code-block:: text

   eco: after 0 rounds, setup 8.2 ps, hold 1.0 ps, 10 clock drivers over 80 ps
   eco: 28 swaps, setup 8.2 ps, hold 5.2 ps, 5 clock drivers over 80 ps

The final stage reads +0.011 ns setup and +0.005 ns hold. ``signoff run
signoff/ebu_partition.toml --record`` (10 minutes at 12 jobs) passes 26 checks,
among them slack (setup +0.0106 ns, hold +0.0052 ns), clocks, routing, DRC,
LVS, power (54.3 mW) and the netlist's comparison with the RTL, and fails two:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 60 pins over; worst hold11134/A 0.1622 ns (at most 0.09), u_drain.beat[291]$_DFF_P_/D 0.1611 ns
   FAIL  ir           fail drop/VSS: 0.79314 % (at most 0.75), 5.55 mV at clkbuf_4_8__f_clk_regs (107.298, 11.34)

The slow pins are loads of the drain's beat registers (SDFHx1) and of hold
buffers on long nets, which the ECO round's repair had covered in run 42. The
swaps took the worst register's loads from 186.5 to 162.0 ps, not far enough.
The drop on the taller outline reads 0.793% on VSS against 0.718% for run 42,
with the same grid, at a clock buffer near the south edge. Both are open in
``signoff/pending`` and need a run of the partition: slew repair at the global
route with the top's margin and wire length, and a denser M6 grid or wider
straps. The project's own checks on run 45: trunk 95.6% (passes), SLVT 1.3%,
floorplan (52.4%) and the scan shift of all four chains pass.

With both items listed in ``signoff/pending``, a second whole run ends:

.. code-block:: text

   SIGNOFF OPEN ebu_partition (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Run 48: the causes of run 45's slow pins and drop, and trials
--------------------------------------------------------------

Run 45's two open items were read on its own databases before any change.

Slow pins. The global route's own parasitics already showed them: the final
report of run 45's global route stage lists 75 pins over 90 ps (up to
165 ps), and the global-route estimate and sign-off's SS extraction agree on
the partition's nets (median ratio 0.98 over the 4,401 nets above 40 ps, 1.22
at the 99th percentile). So the cause is not the estimate but the order of the
stage: its last slew repair runs before the last hold repair and the last
incremental global route, and that route detoured around the wires in place
(the total wire grew by 5,000 um for 306 new cells). The slow nets are the
drain's beat registers (SDFHx1) driving hold buffers 25 um away, a placement
buffer (BUFx2) driving eleven beat registers, and the root nets of the drain's
gated subtrees, each driving sixteen buffers over its whole H-tree (up to
103 ps; a BUFx24 root still read 87 ps, so the wire and not the driver sets
it). repair_design on run 45's global-route database cleared every data net
and left only those gated root nets.

Drop. Both rails peak where a row starts beside an SRAM's halo: the row's M1
and M2 rails (18 nm wide) are a dead end there, and the first M5 strap of the
rail can stand up to 5.4 um away, so a leaf clock buffer's current runs that
far along the rails to a via stack (VSS 5.55 mV at clkbuf_4_8__f_clk_regs,
whose neighbours on the same rail read 5.53 mV at the row's end cell).
``flow/grid_probe.tcl`` draws the partition's grid again on a database with
another M5 pitch and runs OpenROAD's own solver with its default activity;
on run 45's final database it reads:

.. code-block:: text

   M5 pitch (first strap pair at 2.7 um)   VSS drop (probe)
   5.4 um                                  0.80%   (sign-off: 0.793%)
   4.32 um                                 0.63%
   3.6 um                                  0.52%
   2.7 um                                  0.41%
   2.7 um, 24 nm straps (first at 1.35 um) 0.91%

M2 rails of the next legal width (0.09 um) read 0.52% at 5.4 um but would
take a third of M2. Wider or thinner M5 straps at the same pitch do not reach
the dead ends.

Trials, each from run 45's floorplan (the clock tree stage came out as run
45's, +0.050 ns setup, 26,622 cells) through the global route, 8 threads:

.. code-block:: text

   trial                                              setup WNS  hold WNS  cells   pins over 90 ps at the end of the stage
   M5 2.7 um, gated roots split, final slew repair    -0.001 ns  +0.006    28,674    4 (104 ps, a register-tree trunk net)
   M5 3.6 um, the same                                -0.035 ns  +0.008    28,438    7 (111 ps)
   M5 2.7 um on run 45's positions, the same          +0.035 ns  +0.007    28,199    4 (96 ps)
   the same, M5 adjustment 0.1                        -0.025 ns  +0.007    28,458    7
   M5 5.4 um, final slew repair, no split             -0.083 ns  +0.008    28,772  168 (274 ps)
   M5 2.7 um on run 45's positions, split, the last
     route afresh instead of incremental              +0.001 ns  +0.002    28,192   28 (537 ps)

"Split" cut each slow gated root net's loads into groups of at most 15 um with
a buffer each (18 nets, 75 buffers), which cleared those roots. "Final slew
repair" added repair_design after the last incremental route, followed by
another incremental route: on run 45's pitch it added 8,585 um of wire for 26
buffers and left 168 pins over, more than before. With denser M5 straps one
trunk net of the register tree (clknet_2_2_0_clk_regs) was routed round the
drain (91 to 100 um of M5 guides against 31 um), since fourteen signal nets
now shared its M5 column. A fresh last route had no detours but put some long
nets on M2 and M3 (a 36 um net with 139 um of M2 and 150 um of M3 guides).

The last trial was routed (clean, 17 minutes; extracted +45.0 ps setup,
-0.3 ps hold) and given an ECO round that repaired slew alone. Its repair_design
fell back to wire load models with the extraction loaded (EST-0027) and found
24 nets; the round's incremental global route of 1,241 nets did not converge
within 12 minutes until it was allowed to leave congestion (108 overflow, then
a clean detailed route). After 84 threshold swaps: setup +40 ps, hold +5.0 ps.
Sign-off on it (without ``../shared``, so without the lock comparison) passed
ir (the row in ``signoff/pending`` had nothing left under it) and failed
electrical with 156 pins over at SS (worst 0.327 ns at hold11134/A and 0.31 ns
at the long M2/M3 net); the trunk check read 92.8% of 4,232.9 um on M5 and M6,
the split gated roots carrying 25 um of M4 each. None of these trial changes
was kept: the grid change alone went on to run 49.

Run 49: M5 straps every 4.32 um
-------------------------------

Run 45's flow with one change, the M5 straps every 4.32 um instead of 5.4 um
(``core_strap_pitch``; the M6 pins are unchanged, so the partition's LEF keeps
its pins), built from the floorplan by hand in a worktree at the flow's 8
threads, in 33 minutes to the final stage.

.. code-block:: text

   stage            setup WNS   hold WNS   cells    notes
   clock tree       +0.050 ns   +0.002 ns  26,622   as run 45
   global route     -0.015 ns   +0.006 ns  28,314   overflow 0; 71 pins over 90 ps at the end of the stage (run 45: 75)
   detailed route, extracted: setup +27.1 ps, hold +1.2 ps, 0 violations (16 minutes)
   ECO: 36 threshold swaps, setup +27.1 ps, hold +5.0 ps
   final            +0.027 ns   +0.005 ns  28,314   SLVT 1.2%

The trunk check reads 95.4% of 3,889.7 um on M5 and M6 (passes), the
floorplan check passes every item, and the scan shift of all four chains
passes (``tests/scan/run.sh`` on the global placement database).

``signoff run signoff/ebu_partition.toml --record`` passed 26 checks, among
them slack (setup +0.027 ns, hold +0.005 ns), DRC, LVS, routing, clocks and
power (54.30 mW), and:

.. code-block:: text

   FAIL  ir           fail pending/*: nothing fails under the pending row ebu_partition:ir: remove the row
                      drop/VDD pass 0.537 % (at most 0.75), 3.76 mV at clkbuf_macro_7_1 (65.394, 97.47)
                      drop/VSS pass 0.49643 % (at most 0.75), 3.47 mV at clkbuf_repair_614248 (37.368, 97.74)
   OPEN  electrical   fail slew/func/SS: 40 pins over; worst clkbuf_4_11_0_u_drain.g_entry[2].g_word[1].u_gate.gated_clk/A 0.1247 ns (at most 0.09)

The drop is met on both rails with a third to spare, so the ``ir`` row left
``signoff/pending``. The 40 slow pins at SS (12 at TT and at FF) are 16 inputs
of the last-level buffers of the drain's gated subtrees and 24 pins on data
nets behind the beat registers and their hold buffers; ``electrical`` stays
open in ``signoff/pending`` with that cause. Run 45 had 60 such pins, worst
0.162 ns.

With the ``ir`` row gone, a second whole run ends:

.. code-block:: text

   SIGNOFF OPEN ebu_partition (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Trunk layers of run 49 (``make check-trunk-ebu_partition``, excerpt of build/checks/ebu_partition/trunk_layers.rpt):

.. code-block:: text

   clock clk
     560 tree nets, 100 of them trunk nets

     layer   wire (um)   share
     M2           26.7    0.7%
     M3           77.4    2.0%
     M4           74.7    1.9%
     M5         1794.5   46.1%
     M6         1916.4   49.3%
     total      3889.7  100.0%

     on M5, M6: 95.4% of 3889.7 um, 178.8 um off the trunk layers (at least 95.0%): pass


Runs 50 to 54: branch nets split at the tree stage, drivers sized after the last hold repair
-------------------------------------------------------------------------------------------

Run 49's 40 slow pins came in two classes (run 49 above). Both were read on
run 49's databases before any change:

- Each of the drain's sixteen gated subtrees had its root buffer (a BUFx12f)
  drive all sixteen of its leaf buffers (BUFx16f) over 35 x 25 um: the tree
  builder had left the H-tree's upper levels unbuffered. Run 48 had split
  such nets after the first global route, and their wire was then routed
  incrementally on M4.
- A beat register's QN (SDFHx1) drove a gate beside it and a hold buffer
  15 um away that the global route stage's last hold repair had placed at the
  far load, after the stage's last slew repair.

The flow now splits, at the tree stage and before any route, every clock net
whose loads are at least ``clock_branch_least`` buffers spread over more than
``clock_branch_spread`` um: the loads are halved along their longer spread until
no group spreads further, and each group gets a buffer of the driver's kind at
its centre (``flow/cts.tcl``, ``split_branch_nets``), so that the global
route's trunk rule and clock layers take the new nets. After the global route
stage's last hold repair, each driver whose net reads over the repair target
(72 ps) is given the next stronger size of its kind, which adds no net
(``flow/grt.tcl``, ``upsize_slow_drivers``).

Run 50 ran these by hand in a worktree from run 49's placement (tree and
global route on 4 threads, detailed route on 6). Run 52 is the same flow by
``make`` from a clean build folder at commit 934b96d on 8 threads; its figures
equal run 50's.

.. code-block:: text

   stage            setup WNS   hold WNS   cells    notes
   clock tree       +0.050 ns   +0.003 ns  26,285   20 branch nets split behind 72 buffers
   global route     -0.025 ns   +0.000 ns  27,621   overflow 0; 26 drivers sized up, 3 nets left at the largest size
                                                    0 pins over 90 ps, 0 over 72 ps (run 49: 71 and 389)
   detailed route   0 violations; setup -0.6 ps on the ECO's extraction
   final            +0.010 ns   +0.005 ns  27,621   SLVT 1.2%

Run 50's final database went to a whole sign-off run without ``--record``:
``electrical`` passed every slew and capacitance item (nothing under the
pending row), and ``slack`` failed by 1.3 ps of setup at SS on 8 port paths
from ``chain_in_valid`` through a chain of fanout buffers into
``chain_out_data[*]``. The split subtrees arrive a stage later, so the mean
clock arrival that the port budgets count from rose, while the ungated
``chain_out_data`` registers are clocked at 222 ps against a mean of 264 ps.
The global route's estimate read these paths at -25 ps after the stage's last
incremental route, which rerouted 3,997 nets round the sized cells; a setup
repair on the stage's last full route (tried, not kept) changed nothing, since
the paths met there.

The ECO stage now swaps the slowest untried stage of the worst setup path to a
faster threshold while setup is under ``eco_swap_setup_target`` (3 ps), if its
outputs keep ``eco_swap_hold_keep`` (10 ps) of hold (``flow/eco_swap.tcl``). In
runs 50 and 52 it swapped ``place4970`` (BUFx5, 53.1 ps) and ``_24401_`` (OA21x2)
to SLVT, and took setup on the ECO's extraction from -0.6 ps to +9.8 ps.

``signoff run signoff/ebu_partition.toml --record`` on run 52 (signoff 1.6d):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row ebu_partition:electrical: remove the row
   SIGNOFF FAIL ebu_partition (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Trunk layers of run 52 (``make check-trunk-ebu_partition``): 95.0% of
4,361.2 um on M5 and M6 with 219.0 um off them, which fails the check by about
1 um (at least 95.0%; run 49: 95.4% of 3,889.7 um, 178.8 um off). The split
added 70 trunk nets and 471.5 um of trunk wire, whose pin stubs put 40.2 um more
on M2 to M4; the worst single net is ``clknet_4_6_0_u_slice.g_bypass[0].half_clk``
with 12.0 um on M4.

Run 53 split branch nets only where their loads spread over 30 um (by hand in
a second worktree from run 52's placement, 4 threads): 18 nets behind 36
buffers; the two bypass subtrees' roots (16 leaf buffers within 30 um) stay
as built. A trial at 25 um was stopped in its detailed route to leave memory
to the top's route and gave no figure.

.. code-block:: text

   stage            setup WNS   hold WNS   cells    notes
   clock tree       +0.048 ns   +0.003 ns  26,534   18 branch nets split behind 36 buffers
   global route     +0.023 ns   +0.006 ns  28,068   overflow 0; 28 drivers sized up, 4 nets left at the largest size
                                                    0 pins over 90 ps, 24 over 72 ps (19 of them the bypass
                                                    subtrees' leaf-buffer inputs, up to 82.4 ps)
   detailed route   0 violations; setup +36.8 ps, hold +4.6 ps on the ECO's extraction
   ECO              8 swaps: the bypass root clkbuf_0_u_slice.g_bypass[0].half_clk to SLVT (its loads
                    81.6 ps, then 75.7 ps), one data driver to SLVT, six launching registers to RVT for hold
   final            +0.037 ns   +0.005 ns  28,068

Its trunk is 95.3% of 4,154.8 um on M5 and M6 with 195.9 um off them
(passes), and a whole sign-off run without ``--record`` passed every check but
``electrical``, which passed all its items and failed only on the pending row
with nothing under it; the slowest pin was a data pin at 84.6 ps at SS. The
flow takes 30 um (commit e36f205) and the pending row ``ebu_partition:electrical``
is removed.

Run 54 is that flow by ``make`` from run 52's synthesis in the first worktree
(8 threads).
Its figures equal run 53's at every stage (tree +0.048 ns and 26,534 cells,
global route +0.023 ns and 28,068 cells, the same eight ECO swaps, final
+0.037 ns and +0.005 ns). With the ``ebu_partition:electrical`` row removed,
``signoff run signoff/ebu_partition.toml --record`` (signoff 1.6d, on the
files of commit e36f205):

.. code-block:: text

   PASS  electrical   13 of 13 items passed    slew/func/SS: 0 pins over; worst place5613/A 0.08457 ns (at most 0.09)
   PASS  slack        36 of 36 items passed    setup +0.0355 ns, hold +0.0053 ns
   PASS  clocks       10 of 10 items passed    clock slew 24.3 ps at TT; port skew 24.7 ps at SS
   PASS  ir           2 of 2 items passed      VDD 0.54457%, VSS 0.49914% (at most 0.75%), at clkbuf_macro_7_1
   PASS  power        54.283 mW
   SIGNOFF PASS ebu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on run 54: ``make check-trunk-ebu_partition`` passes (95.3%,
below), ``make check-vt-ebu_partition`` reads SLVT 1.3% (354 of 28,196
cells), ``make check-floorplan-ebu_partition`` passes every item and ``make
scan-sim-ebu_partition`` shifts all four chains of 1,010 flops without a wrong
bit. ``make handoff-ebu_partition`` wrote the partition's views from run 54
after that sign-off run. ``runs/ebu_partition_route.png`` is run 54's final
layout.

Trunk layers of run 54 (excerpt of build/checks/ebu_partition/trunk_layers.rpt):

.. code-block:: text

   clock clk
     595 tree nets, 136 of them trunk nets

     layer   wire (um)   share
     M2           30.3    0.7%
     M3           89.8    2.2%
     M4           75.8    1.8%
     M5         2044.1   49.2%
     M6         1914.8   46.1%
     total      4154.8  100.0%

     on M5, M6: 95.3% of 4154.8 um, 195.9 um off the trunk layers (at least 95.0%): pass

   worst trunk nets off the trunk layers (um): clknet_0_u_slice.g_bypass[0].half_clk 8.4 (of 75.5),
   clknet_4_13__leaf_clk_regs 5.2, clknet_branch_16 5.1, clknet_branch_34 4.5, clknet_branch_32 4.2
