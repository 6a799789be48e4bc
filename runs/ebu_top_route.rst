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
