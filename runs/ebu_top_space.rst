Top metal spacing and clock slew over the whole die
===================================================

Sign-off's DRC item runs the kit's deck on a sample of windows of the top's
die, and the deck drops an M1, M2 or M3 spacing marker that touches an edge
shorter than 36 nm. Sign-off's clock slew item reads the register clock
pins. This record measures both over the whole of a top layout with the
project's own checks, ``make check-space-LEVEL`` (``tests/metal_space.drc``)
and ``make check-clock-slew-LEVEL`` (``tests/clock_slew.tcl``).

Run 68: the top laid out again
------------------------------

Run 63's database was not kept, so the top was laid out again by ``make``
at commit 9174e91 (the flow of run 63) on run 65's partition views, in a
build folder of its own, at 8 threads: 3 h 53 min from floorplan to GDS,
3 h 26 min of it in the tree stage (75 min), the global route (59 min) and
the detailed route (72 min). Every stage's figures repeat run 63's: placement -0.007 ns, tree
stage +0.011 ns and +0.011 ns hold, global route -0.030 ns, -0.491 ns TNS
and +0.015 ns hold without overflow, and the detailed route's first pass
ending after its iteration 2 with 24,761 violations (final stage -0.101 ns,
TNS -20.698 ns, hold +0.008 ns, 87,136 cells). Its GDS was not signed off;
run 63's sign-off run stands for this layout.

Metal spacing
-------------

.. code-block:: text

   check_space: FAIL M1 under 18 nm: 28 gaps among 5646785 shapes, first at (20.078, 65.780)
     (76.636, 84.140) (76.670, 84.140) (102.664, 8.000) (102.698, 8.000) um
   check_space: FAIL M2 under 18 nm: 628 gaps among 2929132 shapes
   check_space: FAIL M3 under 18 nm: 2409 gaps among 2601034 shapes
   check_space: FAIL M4 under 24 nm: 529 gaps among 896513 shapes
   check_space: FAIL M5 under 24 nm: 197 gaps among 331650 shapes
   check_space: FAIL M6 under 32 nm: 54 gaps among 109783 shapes
   check_space: FAIL M7 under 32 nm: 8 gaps among 47531 shapes
   check_space: pass M8 under 40 nm: 0 gaps among 42185 shapes
   check_space: pass M9 under 40 nm: 0 gaps among 20880 shapes
   (5 min 26 s at 8 threads on the 237 MB GDS)

A gap is a merged marker region; the check wrote 5,927 edge-pair markers
on M1 to M7. Each marker was matched against the boxes of the detailed
route's own violation report (``5_2_route_drc.rpt``, 24,761 violations):
the centre of every one lies within 0.05 um of a router violation's box on
its layer,
and none lies inside a partition. By region, the column holds all 28 M1
markers, 621 of 628 on M2, 4,137 of 4,197 on M3 and 780 of 796 on M4; the
rest lie in the central channel (7 on M2, 42 on M3, 16 on M4, 3 on M5)
and in the east strip (18 on M3). The two places named on M1 in the
report of the layout before (20.044, 65.781 and 76.636, 84.141 um) are the
first two here. The gaps are the unfinished route's: the router reports
each of them, and the route's violations stand open in ``signoff/pending``
(``ebu_top:routing:rules/*``, ``ebu_top:drc:rule/*``), but sign-off's DRC
item does not show those under the deck's M1 to M3 short-edge exemption or
outside the windows that it draws.

Clock slew at every clock pin
-----------------------------

.. code-block:: text

   check_clock_slew: FAIL clock slew in func at slow: 503 of 15596 pins over 40 ps, worst
     clock_trunk_0/A 108.5 ps, clkbuf_leaf_45_clock_column_clk/A 89.2 ps,
     clkbuf_leaf_44_clock_column_clk/A 88.5 ps, clkbuf_leaf_43_clock_column_clk/A 88.0 ps,
     clkbuf_leaf_42_clock_column_clk/A 87.6 ps
   check_clock_slew: FAIL clock slew in func at typical: 55 of 15596 pins over 40 ps, worst
     clock_trunk_0/A 105.5 ps
   check_clock_slew: FAIL clock slew in func at fast: 45 of 15596 pins over 40 ps, worst
     clock_trunk_0/A 105.2 ps
   (shift: the same counts and pins)

The worst pin is the input of the trunk's first buffer, driven from the
``clk`` port through the SDC's driving cell, and the next are inputs of
leaf buffers of the column's tree. Sign-off's electrical item reads
``clock_trunk_0/A`` against the 90 ps data limit among the 17 pins over it
at the fast corner (run 63, ``signoff/pending``, ``ebu_top:electrical:slew/*``).
The top's tree has not been built for the clock limit: the partition's
repair (``flow/clock_slew.tcl``) is not set for the top, and it has not been
tried there.
