Partition clock slew at every clock pin
=======================================

The grade limits every clock net to a 40 ps transition. Sign-off's clock
slew item reads the register clock pins, where the partition reads 24.3 ps
at the typical corner (run 61), and its electrical check holds the other
pins to the 90 ps data limit, so the tree's own nets were never held to
40 ps: the flow's repairs aimed at the register pins (flow/grt.tcl) and at
the data limit (``clock_branch_spread``, ``eco_clock_slew`` of 80 ps).
``make check-clock-slew-LEVEL`` (tests/clock_slew.tcl) now reads every input
pin that a clock reaches, on the final database with the flow's extraction,
one corner and one mode a session.

Run 65: the partition rebuilt
-----------------------------

The build folder was empty, so the partition was rebuilt by ``make`` from
the committed files at 8 threads. Its final stage repeats run 61's figures
(setup +0.037 ns and hold +0.005 ns on its own extraction, 28,068 cells,
4,025.4 um2, 57.6%), and its sign-off run (sign-off 1.6d, 3 jobs) repeats
run 61's to the last digit:

.. code-block:: text

   SIGNOFF PASS ebu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.035517 hold_slack_ns=0.005331 power_mw=54.283 cell_area_um2=3936.5 synth_cells=18154

``make check-space-ebu_partition`` passes on its GDS,
with no gap under the layer's spacing among 719,698 M1, 374,808 M2 and
317,439 M3 shapes. ``make check-clock-slew-ebu_partition`` fails in both
modes:

.. code-block:: text

   check_clock_slew: FAIL clock slew in func at slow: 244 of 4970 pins over 40 ps, worst
     clkbuf_4_1_0_u_slice.g_bypass[1].half_clk/A 78.3 ps, clkbuf_4_0_0_u_slice.g_bypass[1].half_clk/A 78.1 ps
   check_clock_slew: FAIL clock slew in func at typical: 56 of 4970 pins over 40 ps, worst
     clkbuf_4_10_0_u_slice.g_bypass[0].half_clk/A 68.1 ps
   check_clock_slew: FAIL clock slew in func at fast: 51 of 4970 pins over 40 ps, worst
     clkbuf_4_14__f_clk_regs/A 69.2 ps, clkbuf_macro_11_0/A 69.2 ps
   (shift: the same counts and pins)

The 244 pins at the slow corner sit on 53 nets, by their drivers:

.. list-table::
   :header-rows: 1

   * - driver
     - nets
     - loads and spread
     - slowest pin
   * - gated roots of the two ``half_clk`` trees, BUFx12f
     - 2
     - 16 BUFx16f over 55 to 57 um
     - 78.3 ps
   * - upper levels of the register tree, BUFx12f and BUFx16f
     - 12
     - 5 to 12 buffers over 20 to 54 um
     - 69.7 ps
   * - branch buffers of the drain's gated trees (``clkbuf_branch_*``), BUFx12f
     - 16
     - 8 buffers over 32 to 38 um
     - 52.0 ps
   * - clock gates, ICGx1
     - 19
     - their root buffer, 1 to 5 um away
     - 51.7 ps
   * - the ``clk`` port, through the SDC's driving cell
     - 1
     - the root buffer
     - 48.1 ps
   * - leaf repair buffers, BUFx8
     - 2
     - one register
     - 43.3 ps

A fast corner close to the slow one (69.2 against 78.3 ps) marks the wire:
the gated roots and upper levels drive buffers spread over half the
partition, on trunk wire that the tree builder left without a buffer.

Trials on the tree stage
------------------------

Each trial started from run 65's placed database with the tree stage's
script changed, and was judged on placement estimates at the slow corner
and on the tree stage's hold repair. None was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - pins over 40 ps (estimate)
     - setup skew
     - hold at the tree stage
   * - run 65's tree
     - 200, worst 81.1 ps
     - 224.3 ps
     - 2,872 endpoints, worst -66.0 ps, 4,674 buffers
   * - ``configure_cts_characterization -max_slew`` of 30 ps
     - 200: the tree builder's report is unchanged
     - 224.3 ps
     - as run 65
   * - tree builder with ``-distance_between_buffers 15`` and ``-branching_point_buffers_distance 8``
     - not measured
     - 265.3 ps
     - 2,973 endpoints; stopped at the 20% buffer limit (5,032)
   * - every slow net repaired in turn to 32 ps: stronger driver, then split in halves or a buffer halfway (run 66)
     - 0 after three passes (sized 81, split 36, buffered 7)
     - 262.8 ps
     - 2,768 endpoints, worst -96.5 ps; 5,104 buffers with the limit at 25%
   * - the same, with every net of a group of like drivers changed alike
     - 0 after three passes (split 278)
     - 241.6 ps
     - 3,248 endpoints, TNS -42.5 ns (run 65: -19.4 ns); stopped at the 25% limit (6,414)
   * - stronger drivers only, to 32 ps
     - 72, worst 66.4 ps
     - 226.8 ps
     - 2,831 endpoints, 4,581 buffers
   * - tree buffers BUFx4 to BUFx12f, without BUFx16f
     - 110, worst 81.2 ps
     - 208.6 ps
     - 2,838 endpoints, 4,422 buffers
   * - the same, with branch nets split from 20 um in place of 30 um
     - 59, worst 58.4 ps
     - 208.6 ps
     - 2,793 endpoints, 4,266 buffers

Run 66 took the per-net repair on to the global route, with the global
route's last hold repair allowed 6% of the cells. Its first hold repair met
598 endpoints (run 65: 562), worst -50.5 ps on scan inputs of the drain's
``beat`` registers, whose clocks come from the drain's sixteen gated trees.
After the fresh route the second found 603 at -53.4 ps and ended at -26.5 ps
after 536 buffers (run 65: 129 endpoints at -10.8 ps, all repaired with 148).
The legalization that followed moved cells by up to 49 um and lengthened the
wire by 20%, and the incremental route reported 11,730 overflows. The run was
stopped.

The trial with stronger drivers only was taken through the flow's later
stages to its final database, with the committed scripts. Its final stage
read setup +0.027 ns and hold -0.015 ns on its own extraction, and the
clock slew check still failed: 73 pins over 40 ps at the slow corner, 57 at
typical and 54 at fast, the worst now the register tree's second level
(``clkbuf_2_0_0_clk_regs/A`` 103.8 ps at the slow corner), whose BUFx24
driver's wire the route laid longer than the estimate.

The partition's hold is closed with about 4,700 buffers at the tree stage,
and the repairs that met the limit on the built tree moved the arrivals of
whole gated trees against their neighbours on the scan chains. A tree built
for the limit from the start (trunk buffers on the upper levels of each
gated tree, a stronger clock gate, a root buffer beside the ``clk`` pin)
and balanced by the tree builder is the next step; the partition is not
changed until such a tree meets the limit without the hold growing. The last
two trials point that way: without BUFx16f in the tree the upper nets carry
less load, the skew falls to 208.6 ps and the hold repair needs fewer
buffers, and the finer branch split takes the gated roots of the
``half_clk`` trees under the limit. Left over in that trial are the clock
gates (ICGx1, up to 48.0 ps at their root buffer), one leaf net of ``clk``
that reaches the clock inputs of gates 105 um apart (58.4 ps), the register
tree's second level (51.5 ps) and the SRAM clock buffers 76 to 82 um from
their pins (45.4 ps).

Trial 67: the tree for the limit, routed
----------------------------------------

The last trial went on from there and was taken through every later stage
with the committed scripts, at 4 threads: tree buffers BUFx4 to BUFx12f,
branch nets split from 20 um, then after the tree every clock gate one size
up (ICGx1 to ICGx2), a buffer beside the ``clk`` port, and each driver whose
clock loads read over 32 ps on placement estimates given the next stronger
size of its kind (19 drivers; 52 pins on 13 nets stayed over 32 ps, none of
them split or buffered). No stage added a net to part of a tree.

.. code-block:: text

   stage        setup WNS   hold WNS   cells    hold buffers         clock pins over 40 ps (SS / TT / FF)
   run 65       +0.037 ns   +0.005 ns  28,068   4,674 + 148 (grt)    244 / 56 / 51, worst 78.3 ps
   trial 67     +0.035 ns   +0.006 ns  27,318   4,125 + 164 (grt)    17 / 4 / 4, worst 47.7 ps

   (final stage, own extraction; setup skew at the tree stage 215.1 ps against 224.3 ps)
   check_clock_slew: FAIL clock slew in func at slow: 17 of 5006 pins over 40 ps, worst
     clkbuf_branch_3/A 47.7 ps, clkbuf_4_8__f_clk_regs/A 44.7 ps, clkbuf_4_9__f_clk_regs/A 44.5 ps,
     clkbuf_4_5__f_clk_regs/A 44.2 ps, clkbuf_macro_4_0/A 44.2 ps

The detailed route ended clean, and setup and hold on the final extraction
equal run 65's. Trial 67 ran outside make on scratch copies of the scripts,
and has neither GDS nor sign-off run; its 17 pins are inputs of the
register tree's leaf-level buffers, a drain branch buffer and an SRAM's
clock buffer.

Run 69: the tree for the limit in the flow
------------------------------------------

Trial 67's tree is now the flow's (``flow/settings/ebu_partition.tcl``,
``flow/clock_slew.tcl``, called from ``flow/cts.tcl``), and the ECO stage's
threshold swaps take every clock driver whose loads read over 36 ps in
place of 80 ps (``flow/settings/ebu_partition.eco.tcl``). Run 69 is the
partition rebuilt by ``make`` from run 65's synthesis at 8 threads; its
placed database is byte for byte run 65's, since only tree settings changed
in the level's settings file. The tree
stage repeats trial 67: 20 branch nets split behind 72 buffers, 20 clock
gates sized up, 22 drivers made stronger and one buffer beside the ``clk``
port, after which 52 pins on 13 nets still read over 32 ps on placement
estimates (worst 45.3 ps), their drivers at the largest size of their kind.
The ECO stage moved nine clock drivers from LVT to SLVT, each worth 1 to
5 ps at its loads.

.. code-block:: text

   stage        setup WNS   hold WNS   cells    clock pins over 40 ps (SS / TT / FF)
   run 65       +0.037 ns   +0.005 ns  28,068   244 / 56 / 51, worst 78.3 ps
   run 69       +0.033 ns   +0.004 ns  27,318   16 / 4 / 4, worst 45.4 ps

   (final stage, own extraction)
   check_clock_slew: FAIL clock slew in func at slow: 16 of 5006 pins over 40 ps, worst
     clkbuf_branch_3/A 45.4 ps, clkbuf_4_8__f_clk_regs/A 43.9 ps, clkbuf_4_9__f_clk_regs/A 43.8 ps,
     clkbuf_4_5__f_clk_regs/A 42.2 ps, clkbuf_macro_4_0/A 42.1 ps
   check_clock_slew: FAIL clock slew in func at typical: 4 of 5006 pins over 40 ps, worst
     clkbuf_4_8__f_clk_regs/A 42.5 ps
   check_clock_slew: FAIL clock slew in func at fast: 4 of 5006 pins over 40 ps, worst
     clkbuf_4_8__f_clk_regs/A 44.0 ps
   (shift: the same counts and pins)

The 16 pins at the slow corner lie on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - slowest pin
   * - ``clknet_2_1_0_clk_regs``, register tree, level 2
     - BUFx24, SLVT
     - 4 leaf buffers and 6 SRAM clock buffers over 8 by 2 um
     - 42.2 ps (all ten over 40 ps)
   * - ``clknet_2_2_0_clk_regs``, register tree, level 2
     - BUFx24, SLVT
     - 4 leaf buffers over 3 by 3 um
     - 43.9 ps
   * - root of the ``g_bypass[1].half_clk`` tree
     - BUFx12f, SLVT
     - 4 branch buffers over 5 by 6 um
     - 45.4 ps
   * - ``clknet_3_6_0_held_clk``
     - BUFx12f, SLVT
     - 2 buffers
     - 40.6 ps

Each is a short net of the trunk, which the global route keeps on M5 and M6
(``flow/clock_rules.tcl``). On the two register-tree nets, whose routed
wire was read, every load is reached through a stack of four or five vias:
``clknet_2_2_0_clk_regs`` has 1,559 ohms in 36 extracted
resistors (40 to 141 ohms each) and 9.3 fF of wire for loads 3 to 6 um from
its driver, whose own output reads 18.6 ps. The fast corner reads as slow
as the slow one (44.0 against 43.9 ps), so the wire sets the edge. The
drivers of the two register-tree nets are at the largest buffer and the
fastest threshold, so sizing cannot take them further; a split or a lower
layer for these nets would move the arrivals of a quarter of the registers
or the trunk's share (95.1% against 95.0%). They stay as known misses.

Run 69's trunk is 95.1% of 4,768.8 um on M5 and M6, its SLVT share 1.3%,
``make check-space-ebu_partition`` passes on its GDS (717,126 M1 shapes),
and its floorplan and scan shift checks pass. Its sign-off run (sign-off
1.6d, 3 jobs, with ``--record`` since cell area and wire length moved by
more than 2%) ends:

.. code-block:: text

   SIGNOFF PASS ebu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.033119 hold_slack_ns=0.003623 power_mw=53.852 cell_area_um2=3849.7 wire_length_um=1.9542e+05
   electrical slew/func/SS: 0 pins over; worst _21703_/A2 0.08493 ns (at most 0.09)
   clocks slew/func/TT: 26.538 ps (at most 40), bypass_values[55]$_DFF_P_/CLK; 0 of 4040 pins over
   ir drop/VDD 0.53243 %, drop/VSS 0.54943 % (at most 0.75)

A second sign-off run on the same database, without ``--record``, ends
``SIGNOFF PASS ebu_partition: 29 passed`` with the same figures.
``runs/ebu_partition_final_run69.png`` is run 69's final layout.
