Integration notes
=================

``ebu_top`` is a hard block of 434.280 x 216.00 um (ratio 2.01 to 1), placed
with its long side north, once at each HBM stack's network-on-chip port. It
takes sample indices from the index DMA and its configuration from the
AHB-Lite fabric on the west edge, reads rows from the network on chip on the
north edge and sends pooled vectors to the dense MLP engine on the east edge.
Port names and the register map are given in the chapter Interface.

A top column of 136.3 x 213.8 um lies along the west edge, and the four
``ebu_partition`` instances (136.08 x 100.44 um each) sit east of it in two
rows of two on either side of a central channel. The outline is derived in
the chapter Specification, section Floorplan.

Pins
----

The signal pins below were read from the floorplan and power grid database
of the top on the present outline (``2_2_pdn.odb``). Positions are pin centres
in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order along the edge
     - pins
     - position (um)
   * - west
     - ``scan_in[0]`` to ``scan_in[19]``, then ``scan_out[0]`` to
       ``scan_out[19]``
     - 40
     - y 74.364 to 79.980
   * - west
     - ``cfg_``
     - 87
     - y 86.124 to 98.508
   * - west
     - ``rst_n``, ``scan_en``, ``clk``, ``hclk``, ``hrst_n``
     - 5
     - y 107.388 to 109.692
   * - west
     - ``idx_``
     - 67
     - y 120.780 to 130.284
   * - north
     - ``mem_``
     - 321
     - x 39.324 to 70.044
   * - east
     - ``pool_tdata[511]`` down to ``pool_tdata[256]``
     - 256
     - y 60.732 to 97.452
   * - east
     - ``pool_tvalid``, ``pool_tready``, ``pool_tlast``, ``pool_tid[0]`` to
       ``pool_tid[4]``
     - 8
     - y 107.964 to 108.972
   * - east
     - ``pool_tdata[0]`` to ``pool_tdata[255]``
     - 256
     - y 119.628 to 156.348

The west edge carries 199 pins, the north edge 321 and the east edge 520, and
the south edge none. The west and east pins are on M4 at 0.144 um (every third
M4 track) and the clock and reset pins at 0.576 um. The north pins are on M5
at 0.096 um (every second track). Each pin is a 0.084 x 0.024 um shape on M4
and 0.024 x 0.084 um on M5. The ``cfg_``, ``idx_`` and ``mem_`` ports are in
dictionary order of their names with bits ascending, south to north on the
west edge and west to east on the north edge.

The clock and reset pins are centred on the middle of the central channel,
with ``clk`` at y = 108.540 um, and the ``pool_`` handshake pins lie at the
same height on the east edge. The ``idx_`` pins start 2 um above the south
edge of the ingress queue and the ``mem_`` pins 4 um east of the fill buffer.
Each half of ``pool_tdata`` lies at the heights of the drain chain outputs of
the partition that drives it (``u_part0`` for the upper half, ``u_part2`` for
the lower). Bits 0 and 256 are therefore nearest the channel. The north edge
is the densest, and the chip's routing must reach it from the north without
using the reserved M7 tracks.

Routing layers
--------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
power grid only, over the whole die. Every third M7 track is left free for the
chip's network on chip. The reserved tracks are the first track of the die's
M7 grid at the west edge (centre at x = 0.016 um) and every third track after
it, 0.192 um apart on the 0.064 um M7 pitch, each 0.032 um wide and running
the full height of the die. The present outline has 2,262 of them. The top
routes no wire and places no via on them, and puts its M7 power straps in the
two free tracks of one group every 2.88 um. Over the block the chip may use
the reserved M7 tracks only.

Port budgets
------------

Each budget is the part of the cycle taken outside the block, for inputs and
outputs alike, counted from the mean clock arrival at the block's registers.
The timing assumes a ``BUFx4_ASAP7_75t_L`` driver on each input and a 10 fF
load on each output, and minimum delays of 0 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - prefix
     - clock
     - outside the block
     - left inside
   * - index stream, AXI4-Stream slave, 64 bits
     - ``idx_``
     - ``clk``
     - 500 ps
     - 750 ps
   * - configuration, AHB-Lite slave, and interrupt
     - ``cfg_``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - row fetch, AXI4 read master, 256 bits
     - ``mem_``
     - ``clk``
     - 650 ps
     - 600 ps
   * - pooled vectors, AXI4-Stream master, 512 bits
     - ``pool_``
     - ``clk``
     - 560 ps
     - 690 ps

The resets are asynchronous inputs and carry no budget.

Clocks
------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous to each other. In
scan shift both run at 100 MHz from one source (section Scan). ``clk`` enters at the west edge and its top
tree runs along the central channel to the four partition clock pins. The top
tree is balanced to the insertion delay inside the partitions, so the
registers of both levels see about the same ``clk`` latency. ``hclk`` drives
the top column only.

The figures below were measured by sign-off on top run 63 (present outline,
434.280 x 216.00 um, a first pass of detailed routing) at the slow, typical and
fast corners. Arrivals are counted from the clock pin to the clock pins of the
top's registers, 11,495 in all. The port offset is the largest difference
between the mean and the arrival at a port register (1,667 for ``clk``, 79 for
``hclk``), against the sign-off limits of 62.5 ps and 125 ps in ``func``. The
figures in ``shift`` are the same. Sign-off gives the skew over all registers
as one figure, 130 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, SS, TT, FF
     - port offset, SS, TT, FF
   * - ``clk``
     - 518, 393, 321 ps
     - 64.5 (over the limit: open), 49.9, 41.7 ps
   * - ``hclk``
     - 132, 97, 78 ps
     - 8.0, 3.4, 2.0 ps

The chip must balance its ``clk`` and ``hclk`` to these insertion delays,
because the port budgets count from the mean clock arrival at the registers.
The grade limits the clock nets inside the block to a 40 ps transition, and
the chip should deliver each clock with a transition no slower than that at
the pin. The slowest register clock pin of the top reads 34.5 ps at the
typical corner. Inside the partition, 16 pins of the tree itself read over
40 ps at the slow corner, up to 45.4 ps (run 69; README, Known issues).

Resets and quiesce
------------------

Both resets are asserted asynchronously and released through reset
synchronizers, and either may be asserted alone. The behaviour at the ports
is given in the chapter Interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum low time
     - after release
   * - ``rst_n``
     - the core domain, the acknowledge half of the crossing and the
       configuration registers, followed by the 64-cycle tag sweep
     - 8 ``clk`` and 4 ``hclk`` cycles
     - ``idx_tready`` high within 80 ``clk`` cycles, register accesses
       answered normally from 100 ``clk`` cycles
   * - ``hrst_n``
     - the AHB-Lite slave and the request half of the crossing
     - 4 ``hclk`` and 4 ``clk`` cycles
     - an address phase sampled on the third ``hclk`` edge or later is
       served, ``cfg_irq`` valid within 8 ``hclk`` cycles

By the AMBA rule ``rst_n`` must also be the reset of the other end of the
index stream, the read port and the pooled stream. The index DMA, this unit's
read channel in the network on chip and the MLP engine's stream input are
therefore reset with it, and transfers in flight are discarded at both ends.
This matters most on the read port, where up to 64 reads may be outstanding.
After release a new read may reuse an ID of a read issued before the reset,
so a beat of the old read must never arrive. ``hrst_n`` is also the reset of
the fabric. While it alone is low, the core keeps running with its last
configuration.

To reset the core alone without losing work, software quiesces the unit
first:

1. Stop the index DMA at a bag boundary, where each bag it has started has
   sent its sample with ``idx_tlast``.
2. Wait until the DMA reports that those samples have been accepted.
3. Set ``CTRL.STOP``.
4. Wait for ``STATUS.IDLE``. The MLP engine must keep accepting pooled
   vectors meanwhile.
5. Assert ``rst_n`` together with the resets of the other ends.

``STATUS.IDLE`` requires all bags to be closed. If the DMA is stopped in the
middle of a bag, that bag never closes, ``IDLE`` never comes, and a reset at
that point loses the bag's first samples while the DMA later sends the rest.

After ``rst_n`` the configuration registers hold their reset values and the
sweep has cleared every lock. Software reprograms ``ROW_BASE_LO``,
``ROW_BASE_HI``, ``RETRY_LIMIT``, ``IRQ_ENABLE`` and the ``HASH_ROW``
registers, sets ``CTRL.HASH_APPLY`` and locks rows again once resident.

Scan
----

The block has 20 chains of muxed scan flops between ``scan_in[19:0]`` and
``scan_out[19:0]``, shifted while ``scan_en`` is high. Chains 0 to 3 are the
top's, of 2,860 flops each, and chains 4 + 4p to 7 + 4p are partition p's, of
1,010 flops each. These lengths come from the shift simulation on top run
40's clock tree, which traced and shifted every chain with no wrong bit.

In ``shift`` both clocks run at 10 ns from one source, with their rising
edges aligned, and ``scan_in`` and ``scan_out`` each have 4 ns outside the
block (40% of the period). One of the top's chains ends on its ``hclk`` flops
behind a lockup latch, which is clocked by ``clk`` and transparent while
``clk`` is low. ``hclk``'s rising edge at the first ``hclk`` flop must
therefore lie within half a shift period (5 ns) of ``clk``'s rising edge at
the latch, less the flop's setup and hold time. The ``shift`` constraints
time ``hclk`` as synchronous to ``clk`` and check this link for setup and
hold. That chain's ``scan_out`` is timed against ``hclk`` and the other scan
ports against ``clk``. Sign-off holds
``scan_en`` constant in each mode and does not time its switching. The flow
gives its paths eight functional periods.

In functional operation (``scan_en`` low) ``scan_in`` is not read, and the
chip must not sample ``scan_out``, whose bits then follow functional
registers and are timed with a nominal 125 ps outside the block.

Power
-----

The block's supply pins are its M9 straps, which run north to south over the
core (y 1.07 to 214.93 um on the present outline). ``VDD`` and ``VSS`` straps
are 0.96 um wide and 0.5 um apart, and a pair repeats every 3.0 um. The
present grid database has 144 ``VDD`` and 144 ``VSS`` straps, the first
``VSS`` strap with its west edge at x = 1.35 um and the first ``VDD`` strap at
x = 2.81 um. M8 carries straps of the same size from west to east.

The drop in the top grid is computed with bump sites 40 um apart per rail on
a grid centred over the die, the two rails alternating every 20 um in x.
On the present die ``VSS`` sites lie at x = 7.140 + 40i um and ``VDD`` sites
at x = 27.140 + 40i um, both at y = 8.0 + 40j um from the die's south-west
corner, wherever the whole pad lies over the die. Each site is a pad 10 um
across, fed on every M9 strap of its rail that the pad covers in whole or in
part, at the site's y. This gives 66 ``VDD`` and 66 ``VSS`` sites and 240
feed points on each rail (``signoff/ebu_top.power.toml``, written by ``make
power-sources``). The chip
team must confirm the pitch, the pad size and the block's position under the
bump array, because the drop in the top grid depends on all three. The drop in
the package and the chip grid up to the sites is the chip's.

.. list-table::
   :header-rows: 1

   * - level
     - share at 0.7 V
     - static drop, ``VDD`` and ``VSS``
   * - partition, from its M6 pins to the cells
     - 0.75%, 5.25 mV
     - 0.718% (sign-off, partition run 42, earlier outline); 0.545% and
       0.499% (sign-off, partition run 54, present outline, M5 straps every
       4.32 um)
   * - top, from the bump sites to the partition pins and the top's cells
     - 2.25%, 15.75 mV
     - 2.498%, 2.547% (sign-off, top run 63, present outline), over the
       share, the worst at the middles of ``u_part1`` and ``u_part2``, where
       sign-off draws each partition's current; the project's ``make
       check-ir-ebu_top``, which spreads it over the partition's landings,
       read 2.50% and 2.18% on the same run, at the top's tag SRAMs
   * - total per rail
     - 3%, 21 mV
     - 3.04%, 3.05% from sign-off's figures (partition run 54 and top run
       63), over 3%

The block draws 267.8 mW in the sustained workload, 54.28 mW of it in each
partition, about 383 mA per rail at 0.7 V (the sign-off power check on top
run 63 and partition run 61, typical corner).

Hand-off views
--------------

The Makefile builds the hand-off views from the final databases of both
levels: GDS with the four partitions merged, LEF with the supply pins on M9,
Liberty at the slow, fast and typical corners, Verilog netlists, SPEF, and
the SDC in ``func`` and ``shift`` (README, section Hand-off views). The
Liberty views are written from an SDC without the port driving cell, because
the timing model would otherwise count that cell into each arc.

The LEF view is written with ``write_abstract_lef -bloat_occupied_layers``,
which covers every layer that the block uses with one obstruction over the
whole outline. ``make handoff`` then cuts the top's M7 obstruction into strips
that leave each reserved track open by its width and the M7 spacing on both
sides.

Open items
----------

The block is not signed off. The measured figures in this chapter come from
top run 63 and partition run 61, on the present outline, unless named
otherwise. The partition's sign-off run of run 69, the flow's present
partition with its clock tree built for the 40 ps limit at every tree pin,
ends ``SIGNOFF PASS ebu_partition`` (setup +0.0331 ns, hold +0.0036 ns,
slowest data pin 84.9 ps at the slow corner, 53.85 mW); the top of run 63
rests on run 61's partition views. The top's detailed route does
not converge in the middle of its column, where the miss queue's read-port
selects fan out, so run 63 ends it after its iteration 2 with the router's
24,761 violations kept, as a first pass to sign-off. Its sign-off run ends
``SIGNOFF OPEN ebu_top`` with 21 checks passed and every failing item listed
as open. Running the router's schedule on from the same global route (run 64)
left 2,798 violations after iteration 12, almost all in one strip at the
column's east middle, so the block's views are written from run 63. The die is 3.7% over the
90,500 um2 goal, because the 120 um column of the outline before it did not
route.

Its open items stand in ``signoff/pending`` under the items that fail:

- The route: 27,834 routing rule markers and 5,141 shorts, 3,243 DRC markers
  in the windows that the deck drew and 1,001 LVS shorts, VDD to VSS among
  them. Over the whole die, the project's ``make check-space-ebu_top`` finds
  gaps under the layer's spacing on M1 to M7 of run 68's GDS (run 63's
  flow, laid out again), each at a violation that the router reports
  (README, Known issues).
- Setup missed by 0.101 ns at the slow corner in ``func`` on 741 endpoints
  (TNS -20.7 ns), from the miss queue into the ingress head's ``act_tag``
  and ``read_id`` registers, whose wires cross the unfinished middle of the
  column (-0.030 ns on the same endpoints at the global route). Hold is met
  (+0.0077 ns).
- 131 data pins exceed the 90 ps transition limit at the slow corner, the
  worst at 0.146 ns.
- One ``clk`` port register arrives 64.5 ps after the mean at the slow
  corner, against 62.5 ps.
- The sign-off drop check (version 1.6d) reads 2.498% on ``VDD`` and 2.547%
  on ``VSS``, against 2.25%, at the middles of two partitions, where it draws
  each partition's whole current. The check in section Power, which draws it
  at the partition's V6 landings, reads 2.50% and 2.18%, the worst at a tag
  SRAM, whose pins meet the grid's M5 straps once in 5.4 um.

The project's checks add two items of run 63. The top's clock trunk has
77.5% of its ``clk`` wire (84.3% for ``hclk``) on M6 and M7 against 95%; the
partition's trunk is at 95.1% on M5 and M6 (run 69). The flat timing of both
levels misses setup by 101.3 ps at the slow corner, the top's own miss above,
and meets hold at the fast corner by 5.3 ps. The top's SDC sets margins of
56 ps for setup and 21 ps for hold at the partitions' clock pins, measured at
every input pin (chapter Constraints, section Model margins).
