Top global routing and the column's width
=========================================

Run 21: where the top's global route overflowed
-----------------------------------------------

The global route of run 19's clock tree database had not ended after 40
minutes: the router was in its second round of 50 extra iterations, after
dropping the non-default rules of the clock nets to make room. A route with
two extra iterations on the same database (``global_route
-congestion_iterations 2``, a diagnostic outside the flow) ended at 16,337
overflowing tracks; on run 20's placement, before the clock tree and the hold
buffers, at 6,270. Binned in 20 um squares (x east, y north, lower left
corner of each square; the column then spanned x 1 to 109 um and the central
channel y 92 to 104 um), run 20's overflow sat in the middle of the column,
where the miss queue and the tag pipeline meet the channel, and on the
partitions' west pins beside it:

.. code-block:: text

   overflow, gcells with capacity
     y\x    20    40    60    80   100   120   140   160   180   200
    140      3     9    71     1     0     0     0     0     0     0
    120     37   466   309     4     0     0     0     0     0     0
    100     12  1693  1056   296   211    24     9    31    28    23
     80      0   449   189    21   350    20    12    34    48    22
   overflow at gcells without capacity (pins on a partition's edge): 836

Cells fill 38% of the free area there, and the overflow was on every layer
(M2 107 to M7 25 with the lower adjustments below), so the middle of the
column runs out of wiring, not of area. The cells whose names survive
synthesis in the square x 40 to 80 um, y 80 to 140 um are 1,467 miss-queue
registers and 38 of the fill buffer, beside 8,550 unnamed gates and 2,428
repair buffers. Each change was placed from run 20's power grid with the
committed placement stage and routed with two extra iterations:

.. list-table::
   :header-rows: 1

   * - change to run 20
     - overflow
     - reading
   * - none (run 20)
     - 6,270
     - the column's middle and the partitions' west pins
   * - routability-driven global placement
     - 7,183
     - the placer's own estimate left the same hot spot
   * - target density 0.45 instead of 0.62
     - 261,188
     - the placer moved cells into the central channel between the partitions
   * - cells padded by two sites in global placement
     - 218,328
     - the same, since the padded cells no longer fit the column at 0.62
   * - layer adjustments M2 0.3, M3 0.15, M4 to M7 0.1 instead of 0.45, 0.3 and 0.2
     - 561
     - the same hot spot, a tenth of the overflow
   * - that, a 130 um column and a target density of 0.5 (run 22)
     - 98
     - 51 in the column's east edge, 47 on the partitions' west pins

The layer adjustments that the top had taken over from the partition
reserved 45% of M2 and 20% of M4 to M7, where the top's cells pins are
sparser than the partition's; the lower ones keep 30% of M2 and 15% of M3 for
pin access. A lower target density spreads the miss queue only where the
column has room for it, which the 108 um column had not.

Run 22: the 130 um column
-------------------------

The die is 454.152 x 194.4 um with a 130 um column (from 432.12 um), channels
of 11.880 um (central), 11.664 um (vertical) and 12 um (east strip), the
partitions unchanged. Run 20's netlist placed at setup WNS +0.011 ns with
ideal clocks and hold -0.017 ns, 71,258 cells, 77.3% utilization of cells and
macros over the core; the diagnostic route with two extra iterations
overflowed by 98 (table above). These settings are in the committed flow, and
run 26 takes the top through make with them.

Run 26: the top through make on the 130 um column
-------------------------------------------------

``make ebu_top-gds`` rebuilt the top from synthesis (50,628 cells) with the
committed flow at eight threads, against the partition views of run 23 (make
was told to take the partition's views as they were, while the partition's
ECO was being rebuilt beside it). Placement read +0.011 ns setup with ideal
clocks and -0.017 ns hold, 71,258 cells at 77.3%.

The clock tree stage built the trunk of six buffers along the central
channel, 4,196 column sinks under four taps and the east strip, 778 trim
buffers (column registers from 310 to 416 ps, trimmed toward 359 ps) and 65
delay buffers balancing the roots and the partitions' clock pins to 540 ps.
After its repairs it read setup -0.120 ns (TNS -15.1 ns) and hold +0.006 ns,
with 12,047 hold buffers, 86,624 cells and 79.3% utilization. Two causes are
open:

- Setup: every failing endpoint is a clock gate's enable. The gates sit at
  the top of the regional trees, so their clock pins see about 307 ps where
  the registers that compute their enables see about 600 ps; an enable path
  of about 1 ns then misses by up to 120 ps. The repair stopped there
  (``_86057_/ENA``: launch ``u_miss_queue.stage[0][0]``, 22 cells).
- Hold: most of the 12,047 hold buffers sit on scan inputs, where a chain
  steps from one leaf cluster to another; run 19, without the leaf trim,
  needed 2,256 and ended at -0.036 ns.

A global route with two extra iterations of this database (diagnostic)
overflowed by 245, 170 of them on M6 and M7, where the clock trunk's wires
keep double spacing, at the column's east edge beside the central channel.

The flow's global route stage then ran for 88 minutes on one thread, most of
it in the router's extra iterations and the rounds that drop the clock nets'
double spacing, and stopped at its first route with an overflow of 390 (M6
124, M7 114, M2 to M5 152), as the stage requires. Every overflowing gcell
of the router's congestion report lies within x 126 to 132 um and y 90 to
104 um, most of them at y 90 to 94 um: the two corners where the column meets
the west partitions at the mouth of the central channel. The trunk's wires
enter the channel there on M6 and M7, and the command buses of all four
partitions and the wires to the west partitions' edge pins turn the same
corners. The top was not detail routed, has no
GDS and no sign-off run; the scan shift simulation passed for all 20 chains
on its placement (``tests/scan/run.sh`` on ``3_1_gpl.odb``), and the
floorplan check passed on it, channels 11.88, 11.66 and 11.99 um and the
M7 reservation complete.

Run 28: the channel's mouth opened, the trim mended, late clock gates delayed
-----------------------------------------------------------------------------

Three causes were read from run 26's databases before this run:

- Overflow: the five 64 x 28 SRAMs (miss payload and the four tag ways, 14.6
  x 6.0 um each) stood in one stack centred on the central channel, with their
  east edges 2 um from the west partitions. Two of them (``g_way[1]`` at y
  91.92 to 97.92 um and ``g_way[2]`` at y 102.24 to 108.24 um) lay across the
  channel's mouth (y 91.80 to 103.68 um) and left it 4.3 um of M2 and M4, so
  that every wire from the column into the channel climbed to M6 or M7 over
  them; the tag read data and the command buses made most of the overflowing
  gcells' nets. The floorplan now puts three of them below the channel and
  two above it, each 4.32 um clear of the channel's edges, so that the mouth
  is open over 22 um.
- Setup: the register that launched the worst enable path
  (``u_miss_queue.stage[0][0]``) was clocked at 599 ps where the column's
  registers were at 467 to 535 ps (first to 99th percentile, slow corner). The
  trim had delayed a buffer that drove both registers and a leaf buffer, and
  then the leaf buffer below it too: six trim buffers in one path. A buffer
  with both kinds of load now gets its delay between it and its registers
  only.
- Setup: the clock gates are sinks of the regional trees and see about 370
  ps, the registers that they gate about 130 ps later. A gate whose enable
  misses now gets delay buffers ahead of its clock pin, as many as cover the
  miss and as the paths that its registers launch can give (less 10 ps). Tried
  on run 26's clock tree database alone, this took setup from -0.120 to -0.100
  ns and TNS from -15.2 to -11.4 ns before any repair.

``make ebu_top-cts`` rebuilt the top from its floorplan at eight threads
against run 27's partition views. Placement: setup +0.013 ns with ideal
clocks, hold -0.017 ns, 71,435 cells, 77.4%. The clock tree stage trimmed 342
and then 90 of 1,456 leaves (680 trim buffers), balanced the roots and the
partitions' clock pins to 535 ps with 60 delay buffers, and found 114 clock
gates whose enables missed; 100 of them got 285 delay buffers. Its setup
repair ended at +0.010 ns, and after hold repair the stage read setup +0.009
ns and hold -0.054 ns (``u_miss_queue.g_word[26].my_next[5]`` SI; the hold
repair stopped with RSZ-0064), 86,606 cells at 79.3%, of them 11,715 hold
buffers: the trim's mending did not bring the hold buffers down.

A two-iteration global route of the placement (diagnostic) left no overflow
at the mouth; 261 of its 274 overflowing tracks were one net,
``net21354``, from a repair buffer at the column's east edge (x 129.65, y
23.2 um) to one in the vertical channel (x 281.5, y 23.8 um): placement's
repair had buffered the wire along its Steiner route, straight across the
south-west partition, and the router had to find a detour of 140 um outside
the net's box. The flow's global route stage on the clock tree database had
not finished its first route after 55 minutes and was stopped. The stage now
moves the driver of such a net to the middle of the nearest channel beside
the block first (one driver here, to y 97.74 um); a two-iteration route of
the same database then overflowed by 282 (541 without the move), none across
a partition, 272 of them on M6 and M7.

The global route stage was then changed once more: the tree builder gives
each of its root nets a rule of double width and spacing (814 nets here), and
with those rules the router spent its rounds of extra iterations dropping one
net's rule a round. A diagnostic route of the clock tree database with 30
extra iterations had not ended after 15 minutes, its second round under way;
the same route without the rules ended with no overflow after 12 extra
iterations. The top now routes its clock nets at default width and spacing
(``flow/settings/ebu_top.grt.tcl``); the trunk's own nets never had a rule.

``make ebu_top-gds`` then ran the global route stage in 88 minutes at eight
threads, most of it in repair: each of its three routes ended with no overflow, and no antenna
violation was found. Its setup repair on the first route ended at +0.010 ns
and its hold repair at +0.008 ns (57 hold buffers), but the stage's last
report reads setup WNS -0.477 ns, TNS -5.80 ns (300 lines marked violated in
the report's path lists), hold +0.006 ns, 92,625 cells at 80.0%. Setup was
lost after the second full route, on wires that the route made longer than
the repair had estimated:

.. code-block:: text

   -0.477 ns  u_part2/scan_out[2] to the port scan_out[14] (func mode budget
              of 0.5 ns): wire14276 (BUFx4f, central channel at x 193, y 92.9)
              drives 69.9 fF to wire14274 (x 129.9, y 78.0), 492 ps
   -0.133 ns  into u_miss_queue.g_entry[38].my_bypass: a chain of 22 cells,
              ten of them wire and fanout buffers

``wire14274`` stands in the 2 um gap between the lower SRAMs of the stack
(east edges at x 129.33 um) and the south-west partition (x 131.33 um), which
the new stack now lines for 27 um below the channel: a wire from the channel
into that gap has few tracks on M2 to M4 beside the SRAMs and detours. The
detailed route that make started next was stopped at once, since timing was
not nearly met. The next run keeps the stack farther from the
partitions (or blocks placement in that gap) and repairs setup after the last
full route.

.. image:: ebu_top_place_run28.png

The picture shows run 28's placement density (``flow/picture.tcl`` on
``3_place.odb``): the five small SRAMs beside the central channel, three
below and two above its mouth, which is open.

Run 29: the first detailed route of the top
-------------------------------------------

``make ebu_top-route`` ran the detailed route on run 28's global route
database as it stood (setup -0.477 ns), at eight threads, to learn how the
top routes. Pin access took 6 minutes. The violation count fell slowly and
the run was stopped during its eighth iteration, after 2 hours 10 minutes, at
a peak of 31.9 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 79,140
     - 46,571
     - 47,641
     - 23,042
     - 17,820
     - 15,111
     - 13,517
   * - minutes
     - 30
     - 35
     - 27
     - 24
     - 13
     - 11
     - 12

The partition, at a fifth of the cells, went from 7,805 to 14 in four
iterations (run 27). No violation report was written before the stop, so the
places are not known from the router. A diagnostic count of cell area in 10
um bins over the rows of run 30's global route database gives a mean of about
53% in the top's rows, 48 bins over 80% and 9 over 90%, all in the 130 um
column; the placed database had 8 bins over 80%.
The tree stage's 11,715 hold buffers are most of that growth (below).

Run 30: setup repaired after the last full route
------------------------------------------------

On run 28's global route database, a diagnostic full route read setup -0.126
ns, a setup repair took it to +0.010 ns in 11 minutes, and an incremental
route after it left -0.0003 ns. The global route stage now repairs setup once
more after its last full route, before its last hold repair, where a level's
settings ask for it (``grt_last_setup_repair``, set for the top in
``flow/settings/ebu_top.grt.tcl``). The stage ran on run 28's clock tree
database at eight threads (outside make, with the committed scripts). The
repair found 114 violating endpoints after the second route and ended at
+0.010 ns, but the stage's last report read:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - cells
   * - 28
     - -0.477
     - -5.80
     - +0.006
     - 92,625
   * - 30
     - -0.172
     - -4.79
     - +0.006
     - 92,631

The two worst paths show why the incremental route undid the repair:

.. code-block:: text

   -0.172 ns  mem_rdata[186] to u_fetch.beat_data[186]: six hold buffers
              (two from the tree stage, four from this one) zigzag between
              x 37 and x 60 um at the north edge, three of them driving 24 to
              26 fF with 164 to 209 ps of slew; the path has +0.191 ns of
              hold slack at the fast corner
   -0.122 ns  error_valid to u_miss_queue.g_entry[38].my_bypass: 20 wire and
              fanout buffers, launched on the register tree at 673 ps (two
              trim buffers and a leaf repair buffer) and captured behind a
              clock gate at 526 ps

The detailed placement inside the incremental route moved cells up to 49.4
um, which is how hold buffers inserted in full bins end up far from their
nets. Of the tree stage's 11,715 hold buffers in run 28, 7,406 sit on
scan-input paths: the chains, stitched by location at placement, join
neighbours whose clock nets differ by the register tree's spread and by the
delay buffers that late clock gates got (one link: 347 ps at the launch, 471
ps at the capture behind ``clock_gate_delay_115`` to ``_118``, fast corner,
nine hold buffers).

Run 31: the top's scan chains stitched again after the tree
-----------------------------------------------------------

The clock tree stage now stitches the top's chains again once the tree, its
trim and the clock gates' delays are in (``flow/scan_restitch.tcl``, asked for
in ``flow/settings/ebu_top.cts.tcl``). Each chain is traced from its scan
input through any buffers; between the chain's ends and its lockup latches,
the flops of one clock net are taken together, each net entered where the old
order first reached it and walked by nearest neighbour. The buffers of the old
links that then drive nothing are removed by the resizer, and the electrical
repair runs once more before the setup and hold repair. On run 28's tree
database (diagnostic) this took the top's scan wire from 85.3 to 49.0 mm
(median link 5.5 to 1.9 um), and the shift simulation passed on all 20 chains.
Two first attempts stopped: ``odb::dbInst_destroy`` on the old buffers left the
estimator inconsistent (EST-0104) and the electrical repair after it crashed
(signal 11 in ``repair_design``); both went away with ``remove_buffers`` after
a fresh estimate.

``make ebu_top-grt`` then ran the clock tree stage from run 28's placement at
eight threads. The tree, its trim (680 buffers) and the 285 gate delay
buffers came out as in run 28; 11,440 links were stitched again, 1,143 old
link buffers removed and 486 buffers inserted by the repair.

.. list-table::
   :header-rows: 1

   * - after the clock tree stage
     - run 28
     - run 31
   * - cells
     - 86,606
     - 79,805
   * - hold buffers
     - 11,715
     - 5,578
   * - of them on scan-input paths
     - 7,406
     - 1,713
   * - cell area, um2 (utilization)
     - 12,708 (79.3%)
     - 12,225 (78.7%)
   * - setup WNS
     - +0.009 ns
     - +0.009 ns
   * - hold WNS
     - -0.054 ns
     - -0.029 ns

Hold repair stopped with RSZ-0064 in both runs. In run 31 its worst
endpoints are a scan input behind a delayed clock gate
(``u_miss_queue.g_word[6].my_next[1]``, -0.028 ns) and the fetch buffer's
inputs from ``mem_rdata`` (-0.024 ns), whose minimum input delay of 0 counts
from the mean clock arrival while their registers are clocked later.

``make scan-sim-ebu_top``, which now reads the top's clock tree database,
traced and shifted all 20 chains of run 31 with no wrong bit.

The global route stage that make ran next (70 minutes) routed the tree
database twice without overflow, at 29.4% and 30.3% usage against 32.1% in
run 30, and its repairs needed fewer buffers (579 and 483 endpoints with hold
violations against 2,153 and 499). After the second full route, however, the
electrical repair inserted 526 buffers in 303 nets, and the incremental route
that ends the stage overflowed:

.. code-block:: text

   Layer   Usage   Max H / Max V / Total Overflow
   M3      41.70%      0 /  6 /  69
   M5      23.37%      0 /  6 /  78
   M7       7.80%      0 /  3 /  32
   Total   31.68%      6 / 15 / 206
   grt: overflow 206, antenna violations 0

201 of the 204 overflowing entries in the router's congestion report lie in two
20 um bins at the north edge (x 20 to 60 um, y 180 to 200 um), where the
``mem_`` ports, their input buffers and the fetch buffer's hold buffers are.
The stage's last report reads setup -1.204 ns (TNS -1,000 ns, into
``u_miss_queue.g_entry[*].my_state``), hold +0.007 ns, 84,023 cells (92,631
in run 30). The detours around that spot are the likely cause of the setup
loss, but the paths have not been traced. The stage stopped on the overflow and wrote
``5_1_grt_overflow.odb``; its nets and the electrical repair's 526 buffers
have not been read yet. That is the next work, together with the input ports'
hold buffers, before the top is detail routed again.

Run 32: a full route after the overflowing incremental route
------------------------------------------------------------

The global route stage was given a fallback: when its last incremental route
overflows, route the whole design again. ``make ebu_top-grt`` ran it on run
31's tree database at eight threads. Up to the last incremental route the
stage repeated run 31 exactly (overflow 206, the same counts of repair and
hold buffers). The full route after it ran 50 extra iterations in 25 minutes
and ended worse:

.. code-block:: text

   Layer   Usage   Max H / Max V / Total Overflow
   M2      43.06%      2 /  0 /   7
   M3      41.60%      0 /  3 /  17
   M4      38.58%      2 /  0 /  13
   M5      24.54%      0 /  4 /  27
   M6      20.30%      4 /  1 / 176
   M7       7.78%      1 /  4 /  73
   Total   31.90%      9 / 12 / 313
   grt: overflow 313, antenna violations 0

The overflow stayed in the same two 20 um bins at the north edge (x 20 to 60
um, y 180 to 200 um) and moved up to M6 and M7 over the ``mem_`` pins on M5;
the stage's last report read setup -0.960 ns and hold -0.016 ns. A fresh
route does not find room that an incremental one misses, so the fallback was
taken out again, and the cause was read instead.

In run 31's global route database, 50 by 24 um at the ``mem_`` ports (x 15
to 65 um, y above 170 um) hold 2,696 hold buffers, 252 input buffers, 308
wire buffers and 647 synthesized cells; the bins at y 190 um are 92% to 101%
full. A ``mem_rdata`` bit goes through up to eight hold buffers (BUFx2 and
BUFx3) before ``u_fetch.beat_data``. Its minimum input delay of 0 counts from
the mean clock arrival (the reference register's early arrival, 310 ps at the
fast corner), while the fetch buffer's registers sit behind their clock gate
and three buffer levels, 49 ps later than the mean at the slow corner, and
capture at 407 ps at the fast corner with the late derate: ``mem_rdata[186]``
needed about 110 ps of delay for hold, at 11 ps a BUFx2.

Run 33: port registers' clock gates tapped higher, hold repair with the delay cell
---------------------------------------------------------------------------------

Two changes follow from run 32's reading, both asked for by the top's stage
settings only:

- ``early_port_gates`` (``flow/clock_trunk.tcl``, called by the clock tree
  stage): a clock gate whose registers are mostly port registers of the
  ``idx_``, ``mem_`` and ``pool_`` inputs is tapped one level higher in the
  tree, level by level, while that brings their mean arrival nearer the mean
  of all registers and its enable keeps the setup margin. Of the eight such
  gates, the fetch buffer's moved one level (from 48.9 to 9.9 ps after the
  mean at the slow corner, enable slack 214 ps); the seven others were within
  14 ps of the mean, and one level up would have put them 18 to 47 ps before
  it, so they stayed.
- ``hold_repair`` (``flow/hold.tcl``, called by the clock tree and global route
  stages): the repair may use the kit's hold buffer ``HB4xp67`` (29 ps at the
  fast corner for 0.102 um2, against 11 ps for 0.073 um2 of BUFx2), which the
  flow's dont_use list keeps out of every other repair.

The clock tree stage ran from run 28's placement outside make at four
threads; the same stage with the committed scripts at eight threads gave the
same metrics and a DEF that differs only in the orientation of five cells.
The global route stage ran on the four-thread database at eight threads,
outside make, and both databases were then put under ``build/`` for make. The
global route stage with the committed scripts on the eight-thread tree
database (outside make) also ended without overflow, at setup -0.054 ns,
hold -0.003 ns and 80,027 cells.

.. list-table::
   :header-rows: 1

   * - after the clock tree stage
     - run 31
     - run 33
   * - cells
     - 79,805
     - 77,130
   * - hold cells (of them beside the ``mem_`` ports)
     - 5,578 BUFx2 (1,782)
     - 2,768 HB4xp67 and 135 BUFx2 (740)
   * - cell area, um2 (utilization)
     - 12,225 (78.7%)
     - 12,110 (78.6%)
   * - setup WNS
     - +0.009 ns
     - +0.010 ns
   * - hold WNS
     - -0.029 ns (RSZ-0064)
     - +0.005 ns

.. list-table::
   :header-rows: 1

   * - global route stage
     - run 31
     - run 33
   * - first full route, usage and overflow
     - 29.40%, 0
     - 29.06%, 0
   * - endpoints with hold violations after it
     - 579
     - 427
   * - buffers of the repair after the second full route
     - 526 in 303 nets
     - 467 in 263 nets
   * - last incremental route, usage and overflow
     - 31.68%, 206
     - 29.79%, 0
   * - setup WNS and TNS, ns
     - -1.204 and -1,000
     - -0.045 and -1.26
   * - hold WNS, ns
     - +0.007
     - +0.007
   * - cells
     - 84,023
     - 80,065

The stage ended without overflow or antenna violation. Its worst setup paths
are ``scan_out[13]`` against its functional output budget (-0.045 ns) and
``u_miss_queue.entry[*]`` data inputs (-0.028 ns and less). After the stage,
932 hold cells stand beside the ``mem_`` ports against 2,696 in run 31, though
the thin bins along the north edge (y 190 to 194.4 um) are still 94% to 102%
full in cell area, with the ports' input buffers.

Run 33: the top's detailed route, a first pass to sign-off
----------------------------------------------------------

``make ebu_top-route`` detail routed run 33's global route database at eight
threads, with the router stopped by ``-droute_end_iter 8`` (its iterations 0
to 8) and the database kept with the violations left
(``flow/settings/ebu_top.route.tcl``). It took 2 hours 3 minutes, with a peak
of 29.6 GB:

.. code-block:: text

   iteration    0       1       2       3       4      5      6      7      8
   run 29   79,140  46,571  47,641  23,042  17,820 15,111 13,517    (stopped)
   run 33   65,391  35,260  36,294  14,760  10,569  8,322  7,367  6,474  5,933

   Viol/Layer     M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   CutSpcTbl       0    0    0  255    0  144    0   12    0    6    0
   EOL           234    0  197    0  154    0   38    0    8    0    3
   Metal Spacing 152    0  301    0   73    0   29    0    7    0    3
   Short         745   59  369    8  323    7   62    4   36    1    3
   eolKeepOut    930    0  647    0  868    0  198    0   45    0    9
   route: 5933 violations, 0 antenna violations

The violations are not spread over the column. Binned by their boxes in 20
um squares, 5,034 of the 5,933 lie in two squares, x 60 to 80 um and y 80 to
120 um, and in 4 um squares most lie in x 60 to 84 um, y 84 to 116 um: the
column's middle at the central channel's mouth, where the column's wires to
all four partitions and to the tag SRAMs (at x 114.7 um) meet. After
iteration 2 the same area already held most of them (x 40 to 100 um, y 60 to
140 um). The cells there, within x 60 to 84 and y 84 to 116 um, are 842 wire
buffers, 579 fanout buffers, 236 slew buffers, 97 length buffers and 1,590
synthesized cells, and the rows between x 40 and 100 um and y 60 and 140 um
are 74% full in cell area on average after the global route stage, against
53% in the rest of the column (10 um bins). The global route had no overflow
there: its layer adjustments (M2 0.3, M3 0.15, M4 to M7 0.1) leave the
router more tracks than the detailed route can use among pins this dense.

.. image:: ebu_top_route.png
   :alt: the top after run 33's detailed route, the column on the west with the densest wiring in its middle

A clean top route needs that spot relieved: fewer cells in it (a lower
placement density there, or padding on its cells), higher adjustments on the
layers where the violations are (M2 to M4), or a changed path for the wires
that cross it. None of these has been tried yet.

Run 33: the top's first sign-off run
------------------------------------

``make ebu_top-gds ebu_top-final-picture`` took run 33's routed database on:
the ECO stage passes it through (no rounds for the top) and read setup -0.114
ns and hold +0.001 ns on extracted wires, with two clock drivers over 80 ps;
the final stage's report agrees (-0.114 ns, TNS -35.4 ns, hold +0.001 ns,
80,065 cells). ``signoff run signoff/ebu_top.toml -j 12 --record`` then ran
every check on the final database and GDS, both modes, all corners. What it
found, and what each finding traces to:

- equiv: 14 of 11,481 registers' next states differ from the synthesized
  netlist (``cfg_hresp``, ``u_cfg.request``, ``u_cfg.u_ahb.state[1]``,
  ``u_miss_queue.g_entry[54].my_state[0]``, ``group_used[6]`` and the queue's
  free-entry registers). The same check passed on the placed database
  (``3_place.odb``) and failed on the clock tree database (``4_cts.odb``).
  Tracing the cone of ``u_cfg.request``: ``gain6784``, a fanout buffer after
  ``u_cfg.u_ahb.state[4]`` that drives three gates and, through
  ``output1015``, a scan output, had its input moved to
  ``cfg_hrdata[3]``'s output. The scan restitch (run 31) took the first
  buffer of a chain's path to its lockup or scan output as the point to
  reconnect, and that buffer can drive functional loads too. The restitch now
  reconnects where the chain's own path begins (``scan_sink`` in
  ``flow/scan_restitch.tcl``). Restitching run 28's tree database with the
  mended script passed equiv (``signoff run --only equiv`` on that database)
  and the shift simulation of all 20 chains. Runs 31 to 33 carry the fault;
  the top has not been rebuilt with the mended script yet.
- gatesim, power, ir: every test fails on the final netlist at 44 to 47 ns,
  with an AHB ERROR response not completed in its second cycle, so the
  workload gives no activity for power and IR drop. ``cfg_hresp`` is one of
  the registers above.
- rtl: in the check's random runs against the RTL, 889 registers and seven
  address inputs of the fill buffer differ, among them the AHB slave's state;
  this has not been traced further, and is to be run again on a rebuilt top.
- routing, drc, lvs: the router's violations as sign-off reads them (35 of
  39 rule items fail), 11 DRC rules marked by the deck in the 184 of 920
  windows it ran (M4.S.2 308 times, M5.S.2 76, V4.S.1-2-3 66 and others, all
  in the column's middle, and V7.M7.EN.1 17 times at the south edge, x 81 to
  88 um, y 3.0 um, whose cause has not been read), and 246 shorts; all but
  the V7 markers lie where the detailed route kept its 5,933 violations.
- levels: the partition's own report (run 27) fails on its hold and clock
  slew misses.
- slack: setup -0.114 ns at SS in func (``u_miss_queue.release_entry[2]`` to
  ``u_miss_queue.entry[2253]``, 935 endpoints); func output setup -0.057 ns
  (``u_part2/scan_out[1]`` to ``scan_out[13]``); shift output setup -2.91
  ns from ``cfg_hrdata[3]`` to ``scan_out[1]``: that chain ends on an
  ``hclk`` flop while the scan ports' budget counts from ``clk``, so the
  ``hclk``-to-``clk`` bound of 1.25 ns applies to it in shift mode too.
- electrical: 547 pins over the 90 ps data slew at SS (worst 0.273 ns at
  ``wire11774/A``), 166 at FF.
- clocks: four register clock pins over 40 ps at TT (worst 61.2 ps at
  ``u_miss_queue.entry[189]``).
- structure and crossings: the configuration listed none of the top's
  constant outputs, unread inputs or crossings. They are now listed with
  their reasons in ``signoff/ebu_top.toml`` (``mem_araddr[5:0]`` and
  ``mem_arlen[7:2]`` constant, ``cfg_htrans[0]`` and ``mem_rlast`` unread, the
  resets, the handshake's synchronizers, its held data as qualified, and the
  chain that ends on the AHB read-data register); the run had read the file
  before, and ``signoff run --only structure,crossings`` with the entries
  passed both.

Passed: lock, size, placement, bench, design, coverage, grid, macros,
parasitics, corners, mutants, exceptions, constrained, sdc, goals (246 rows
per 1,000 cycles on the RTL bench). The verdict is SIGNOFF FAIL, with 15
checks passed; the run took 37 minutes at 12 cores.

The project's own checks on the same databases: flat timing across both
levels reads setup -0.114 ns at the slow corner (TNS -35.5 ns) and hold
-0.0005 ns at the fast corner, inside the partitions at
``g_lane[2].u_lane.u_add.first_both_zero``, the partition's own hold miss;
the first flat run had read the top's port budgets against an ideal clock
edge (-0.638 ns at ``scan_out[13]``), because ``tests/flat_timing.tcl`` read
the SDC before marking the tree built, which it now does. The top's clock
trunk is 65.9% on M6 and M7 for ``clk`` and 82.1% for ``hclk`` (at least
95%); its SLVT share is 10.5% (at most 28%).

Run 34: the clock tree with the mended scan restitch
----------------------------------------------------

Run 28's placement through the clock tree stage with the mended
``flow/scan_restitch.tcl``, at eight threads: the same figures as run 33's
tree (setup +0.010 ns, hold +0.005 ns, 2,903 hold cells). ``signoff run
--only equiv`` on this database, through a copy of the configuration that
names it, passed: the final netlist's comparison with the synthesized one
holds for every register again (run 33's tree failed on 14).

Run 37: the global route with fewer tracks in the column's middle (stopped)
--------------------------------------------------------------------------

The first idea for the column's middle was to take a further share of M2 to
M5 away from the global router there (0.3 of the remaining M2 tracks and 0.4
or 0.3 above, over x 52 to 92 um, y 72 to 128 um), so that wires passing
through would go round it. On run 34's tree database the stage's first
global route had not ended after 55 minutes (run 38's took 13), and the run
was stopped. Counting run 33's routed wires inside x 60 to 84 um, y 84 to 116
um, where most violations were, showed why the idea could not work:

.. code-block:: text

   nets with wire in the box      with a pin in the box  5,599   without  105
   wire in the box, um            M2     M3     M4     M5     M6     M7
     nets with a pin inside     9,731 14,852 13,015 11,048  8,168  4,416
     nets without one              45     80     92    134    292    259

Almost all of the wire there belongs to the cells there (61,230 um against
903 um), so the demand is local and only fewer cells in that area can lower
it. The regional adjustment was dropped; the placement density was changed
instead (run 39).

Run 38: run 34's tree routed, and its sign-off
----------------------------------------------

Run 34's tree database went through the committed global route, detailed
route, ECO (no rounds for the top), final and GDS stages at eight threads,
outside make in a folder of its own, with the scan outputs' reference clock
of the SDC below already in place. The global route stage ended without
overflow (first route 13 minutes), at setup -0.028 ns (TNS -0.24 ns), hold
+0.008 ns and 80,103 cells. The detailed route took the same course as run
33's and kept its violations after the ninth iteration:

.. code-block:: text

   iteration    0       1       2       3       4      5      6      7      8
   run 33   65,391  35,260  36,294  14,760  10,569  8,322  7,367  6,474  5,933
   run 38   65,588  36,170  35,988  14,603  10,469  8,161  6,916  6,327  5,671

   by layer   M2 1,991   M3 1,412   M4 1,392   M5 348   V3 215   V4 134   M6 93   V2 55
   in 20 um squares: 2,963 in x 60-80, y 100-120 and 1,758 in x 60-80, y 80-100

On extracted wires the final stage read setup -0.094 ns (TNS -28.7 ns) and
hold -0.007 ns. ``signoff run`` on the final database and GDS, through a copy
of ``signoff/ebu_top.toml`` that names them (37 minutes at 12 cores), passed
15 checks. Equiv, rtl, gatesim and power, which run 33's restitch fault had
failed, and structure found nothing wrong this time; they reported as failed
only because their ``signoff/pending`` rows had nothing left under them, and
those rows are removed. It failed or left open:

.. code-block:: text

   OPEN  slack        setup/func/SS -0.0937 ns (957 endpoints, u_miss_queue.g_entry[20].my_bypass
                      to u_miss_queue.issue_victim); output_setup/func/SS -0.0492 ns at scan_out[15]
                      from u_part2/scan_out[3]; hold/func and shift/FF -0.0098 ns, idx_tvalid to
                      head_valid, 8 endpoints
   OPEN  electrical   slew SS 498 pins (worst wire9844/A 0.3042 ns), TT 181, FF 171, both modes
   OPEN  clocks       slew TT 40.087 ps at u_miss_queue.entry[342]/CLK, 1 of 11,481 pins
   OPEN  ir           VDD 5.82%, VSS 5.57% (at most 2.25%), worst at u_part2 (366.55, 47.14) um
   OPEN  drc          10 rules in the column's middle and V7.M7.EN.1 at the south edge
   OPEN  lvs          249 shorts; OPEN routing: 34 of 38 rule items
   OPEN  crossings    the entry for the AHB read-data register's chain to scan_out no longer
                      matches a crossing (below)
   OPEN  levels       the partition's own report (run 27)
   FAIL  record       figures moved from run 33's (below)

The shift-mode miss of run 33 at ``scan_out[1]`` (-2.91 ns) is gone: a scan
output is now timed against the clock of the register that ends its chain
(chapter Constraints). With that, the chain's path to ``scan_out[1]`` is no
longer a crossing, and its ``[[crossing]]`` entry was taken out of
``signoff/ebu_top.toml``. The checks that failed only because their
``signoff/pending`` rows had nothing left under them are off the list. A run
of ``--only slack,power,exceptions,crossings,structure --record`` on the same
database, with the entry taken out, found nothing wrong in crossings and
structure (each reported only its stale pending row, read before the rows
were removed) and wrote the moved figures into ``runs/signoff.csv``: setup
slack -0.0937 ns, hold slack -0.0098 ns, 1,512 excepted endpoints and the
top's power on the sustained workload, 268.5 mW (each partition counted at the
54.5 mW of its own run).

IR drop, measured for the first time now that the workload runs, is largest
at the partitions' centres (40.7 mV at ``u_part2``). The check's voltage
report gives each partition one supply terminal there, and its current report
shows the largest currents inside the partition's outline next to that point
(3.7 mA in one M6 piece at x 366.55 um); read so, it feeds each partition's
54.5 mW at one point of its M6 pins rather than over some 830 crossings of its
16 M6 stripes with the top's M7 straps. This reading of the reports has not
been confirmed otherwise. The top's own cells
see up to 26.2 mV on VDD (3.7%) and 19.2 mV on VSS (2.7%), beside the tag
SRAMs at x 122 um, y 77 um, the SRAMs themselves up to 33.7 mV. Both exceed
the 2.25% of the top grid's budget. The top's M7 straps are single tracks (32
nm wide, in the two free tracks of each reserved group, 2.88 um apart), and
all partition current passes through them from M8 to the partitions' M6
pins; that grid needs more metal, which has not been designed yet.

DRC: V7.M7.EN.1 (17 markers at y 3.0 um) comes from the grid: pdngen ends
each M7 strap at its outermost connection, at the south edge the first M8
VSS strap, so the via array's last cut sits 4 nm from the strap's end against
the rule's 11 nm. ``flow/pdn_ebu_top.tcl`` now runs the M7 straps to the
die's edges (``-extend_to_boundary``); a grid stage on the floorplan showed the
straps from y 0 to 194.4 um around the same via arrays. The deck has not been
run on a layout with it.

The project's own checks on run 38: flat timing, setup -93.7 ps at the slow
corner and hold -0.8 ps at the fast corner, from the top's partition reset
register ``g_part_reset[2].u_late.rst_n`` (clock at 327.8 ps) into
``u_part2/g_file[0].u_accumulator.write`` (410.3 ps); the top's clock trunk
68.1% on M6 and M7 (clk, of 10,882.5 um) and 81.8% (hclk); SLVT 10.6%. The
shift simulation of all 20 chains passed on run 34's tree.

Run 39: the top placed at a lower density with the channels kept clear
---------------------------------------------------------------------

Since the route's trouble is local (run 37), the column's middle needs fewer
cells. The global placement sees the column 33% full (9,012 um2 of cells on
27,891 um2 of free rows), and repair adds about a third to the cell area
after it, along the long wires (11,665 um2 placed in run 28). At a target
density of 0.5 the placer packed the middle to that density, and repair and
the later stages took it to 65% after placement and 74% after the global
route stage. In run 33's final layout (fill left out), the column's 10 um
bins at 60% to 80% of cell area held 2,609 of the router's 5,933 violations
and those at 80% to 90% held 3,054; of the 88 bins below 60%, those at 45% to
50% held 270 and the rest none.

Placement trials from run 28's grid, measured in 10 um bins over the column
(cell area over row area after the place stage):

.. code-block:: text

   placement                         bins >= 60%   x 40-100, y 60-140   rest   setup after place
   run 28: density 0.50                  53             64.7%          46.9%      +0.011 ns
   density 0.40                          13             53.1%          43.1%      -0.016 ns
     (the central channel's bins filled to 60% to 100%)
   density 0.40, soft channel blockages  13             52.4%          44.6%      -0.083 ns
   the same, padding 2 sites in >60% bins 13            52.5%          44.6%      -0.082 ns
   density 0.45, soft channel blockages  28             57.6%          44.8%      -0.009 ns

(setup after place is the repair's last line, worst endpoint.) The soft
blockages over the central and vertical channels keep the global placer out
of them while legalization and repair may still use them; without them, a
lower density fills the channels as in run 21. Padding the cells of the
fullest bins (a trial of a placement step) moved little, since their
neighbours are full too, and was dropped. Two other trials were stopped: an
incremental global placement after repair placed the repair's 20,121 buffers
from the core's centre and repair then added 21,279 more, and a global
placement from the placed cells without its first step collapsed the
placement before spreading it again and added 7,661 buffers.

The flow now places the top at 0.40 with the soft blockages
(``flow/settings/ebu_top.tcl``, ``flow/floorplan_ebu_top.tcl``). Run 39 is
that flow from the floorplan, with the M7 grid change, at eight threads,
outside make in a folder of its own on run 27's partition views:

.. image:: ebu_top_place_run39.png
   :alt: placement density of run 39, the column evenly filled and the channels nearly empty

- place: setup -0.077 ns (TNS -18.0 ns), hold -0.018 ns, 72,980 cells, 11,185
  um2; the same bins as the trial above.
- clock tree: setup -0.047 ns (TNS -1.52 ns) after its repair, from -0.267
  ns at its start (run 34: -0.163 ns to +0.010 ns), hold +0.006 ns, 79,011
  cells, 12,301 um2, SLVT 13.0%. The worst paths end at clock-gate enables
  (``_86039_/ENA`` and others): a gate's clock arrives earlier than its
  registers', and the enable logic is now spread wider.
- global route (84 minutes): overflow 0, setup -0.020 ns (TNS -0.12 ns) and
  hold +0.004 ns after the stage's repairs, 81,654 cells, 12,686 um2, SLVT
  13.2%; 32.3% of the routing resources used against run 38's 29.7%.

The stages after placement added 13% to the cell area (11,185 to 12,686
um2), more than in run 38 (7%), and much of it where the logic is densest:

.. code-block:: text

   after the global route stage    10 um bins of the column over 60%   over 70%   x 40-100, y 60-140
   run 38 (density 0.50)                        102                    52             74.3%
   run 39 (density 0.40)                         52                    12             60.8%

Run 39's detailed route (``flow/route.tcl`` on the global route stage's
database, same folder, eight threads, 76 minutes, peak 28.4 GB) ended with its
iteration 8 as the level's settings then asked:

.. code-block:: text

   iteration        0       1       2      3     4     5     6     7     8
   run 38      65,588  36,170  35,988  14,603   ...                        5,671
   run 39      46,066  16,205  14,120   1,783   645   387   261   227   227

All but one of the 227 are in x 60 to 80 um, y 80 to 120 um, the same place as
before (108 end-of-line keep-out, 44 shorts, 26 end-of-line spacing, 25 metal
spacing, 23 cut spacing, one cut short; 85 on M2, 55 on M3, 51 on M4). The ECO
stage passed the database through (its own extraction: setup -64.2 ps, hold
-6.7 ps, three clock drivers over 80 ps), and the final stage read -0.064 ns
(TNS -8.8 ns), hold -0.007 ns, 81,654 cells, 12,686 um2.

.. image:: ebu_top_route_run39.png
   :alt: run 39 after routing, the top column dense with wires on the west, the partitions to the east

``signoff run`` on it (a configuration in the build folder that names run 39's
files and the feed points of the old grid; 31 minutes at 12 jobs): 21 checks
pass. Against run 38:

.. code-block:: text

                                   run 38                          run 39
   routing (router's markers)      5,671 kept, 34 rule items       231, all but one in x 62 to 71 um, y 90 to 116 um
   drc                             10 rules in 184 of 920 windows  23 markers, 5 rules (M4.S.2 14, M5.S.2 4,
                                   and V7.M7.EN.1 17               M4.AUX.3 2, V4.S 2, V5.S 1), none at the edge
   lvs                             249 shorts                      25 shorts
   setup (func, SS)                -0.094 ns, 957 endpoints        -0.064 ns, 453 endpoints
                                                                   (u_dispatch.error_slot[0] to a tag SRAM's addr_in[5])
   output setup                    -0.049 ns at scan_out[15]       -0.053 ns at scan_out[5] from u_part0/scan_out[1]
   hold                            -0.0098 ns (FF)                 -0.0126 ns (SS), 2 endpoints, idx_tdata[21]
   data slew over 90 ps (SS)       498 pins, worst 0.304 ns        172 pins, worst 0.1115 ns (a clock gate's root)
   clock pins over 40 ps (TT)      1, 40.087 ps                    101, 67.1 ps (l3_entry[3])
   static drop (old grid)          5.82% / 5.57%                   5.82% / 5.57%
   power                           268.5 mW                        268.3 mW

The clock pins over 40 ps are the loads of the route stage's leaf repair
buffers (99 in run 39 against 49 in run 38): a BUFx8 placed at the centre of
all the slow pins of a net, up to 17 of them spread over the column. The
route stage now splits a net's slow pins into groups of at most eight, each
with its own buffer (``repair_clock_leaves`` in ``flow/grt.tcl``), and the
detailed route runs to its iteration 24. Run 40 is run 39's flow with those two
changes and the new M8 and M9 grid (``ebu_top_grid.rst``): its placement and
clock tree are identical to run 39's (same metrics), since the grid above M7
does not enter them.
