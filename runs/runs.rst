Runs
====

Runs of this flow, newest last in each level. Timing at placement is with
ideal clocks, and after the clock tree with propagated clocks: setup at the
slow corner and hold at the fast corner, both with the grade's derates, the
clock uncertainty and the scan flops in. A routed run gives the figures of the
extracted database. Overflow is the global placer's final density overflow
for a placed run and the global router's for a routed one. Area is the placed
cell area (cells, taps and repair buffers, fill left out) and the utilization
of cells and macros over the core. The top's setup WNS is the flow's, and the
record gives the worst functional path apart from the reset and scan-enable
paths.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - area, um2 (utilization)
     - record
   * - 1
     - partition, 140.40 x 87.48 um
     - place
     - +0.044
     - 0
     - -0.017
     - 0.10
     - not routed
     - 3,116 (56.6%)
     - ``ebu_partition_size.rst``
   * - 2
     - partition, 149.04 x 89.64 um, ``scan_en`` released
     - place
     - -0.973
     - -584.98
     - -0.016
     - 0.10
     - not routed
     - 3,223 (52.8%)
     - ``ebu_partition_scan_enable.rst``
   * - 3
     - partition, fanout limit on ``scan_en``
     - place
     - +0.089
     - 0
     - -0.015
     - 0.10
     - not routed
     - 3,218 (52.8%)
     - ``ebu_partition_scan_enable.rst``
   * - 4
     - partition, RTL of 18,267 cells
     - place, views
     - +0.092
     - 0
     - -0.017
     - 0.10
     - not routed
     - 3,277 (53.2%)
     - ``ebu_partition_route.rst``
   * - 5
     - partition, clock tree and routing
     - final, GDS, full sign-off
     - +0.030
     - 0
     - +0.005
     - 0
     - 0
     - 3,970 (58.6%)
     - ``ebu_partition_route.rst``

   * - 6
     - partition, buffered ports
     - place
     - +0.071
     - 0
     - -0.017
     - 0.10
     - not routed
     - 3,340 (53.7%)
     - ``ebu_partition_route.rst``

   * - 7
     - top, 76,856 cells
     - repair, stopped in legalization
     -
     -
     -
     -
     - not routed
     -
     - ``ebu_top_place.rst``
   * - 8
     - top, 55,414 cells
     - place
     - -2.545
     - -4,840.8
     - -0.012
     -
     - not routed
     - 11,833 (82.3%)
     - ``ebu_top_place.rst``
   * - 9
     - top, fanout trees
     - place
     - -1.106
     - -1,767.8
     - -0.012
     -
     - not routed
     - 11,736 (82.2%)
     - ``ebu_top_place.rst``
   * - 10
     - top, 50,163 cells
     - place
     - -1.636
     - -1,700.3
     - -0.012
     -
     - not routed
     - 11,117 (81.4%)
     - ``ebu_top_place.rst``
   * - 11
     - top, wider column (not kept)
     - place
     - -1.325
     - -1,789.1
     - -0.012
     -
     - not routed
     - 11,300 (70.4%)
     - ``ebu_top_place.rst``
   * - 12
     - top, pipelined RTL, intermediate
     - place
     - -0.703
     - -1,066.4
     - -0.014
     -
     - not routed
     - 11,020 (81.3%)
     - ``ebu_top_place.rst``
   * - 13
     - top, pipelined RTL, 51,083 cells
     - place
     - -0.857
     - -751.2
     - -0.015
     -
     - not routed
     - 11,028 (81.3%)
     - ``ebu_top_place.rst``
   * - 14
     - top, flow as committed, 51,083 cells
     - place
     - -0.790
     - -475.8
     - -0.016
     -
     - not routed
     - 10,921 (81.2%)
     - ``ebu_top_place.rst``
   * - 15
     - top, clock tree and repair by hand on run 14
     - clock tree, stopped in repair
     - -0.180
     - -24.6
     -
     -
     - not routed
     -
     - ``ebu_top_place.rst``
   * - 16
     - partition, rebuilt by make with the committed flow
     - final, GDS, full sign-off
     - +0.005
     - 0
     - +0.004
     - 0
     - 0
     - 3,938 (59.0%)
     - ``ebu_partition_route.rst``
   * - 17
     - top, run 14's netlist, lockup latch, scan inputs over eight periods, setup repair
     - place
     - -0.005
     - -0.005
     - -0.016
     -
     - not routed
     - 10,912 (81.2%)
     - ``ebu_top_cts.rst``
   * - 18
     - top, the tree builder's single tree on run 14 (not kept)
     - clock tree, no repair
     - -0.839
     - -626.9
     -
     -
     - not routed
     -
     - ``ebu_top_cts.rst``
   * - 19
     - top, trunk and regional trees, balanced roots, on run 17
     - clock tree
     - -0.026
     - -0.026
     - -0.036
     -
     - not routed
     - 12,443 (83.0%)
     - ``ebu_top_cts.rst``
   * - 20
     - top, present RTL and flow, 50,628 cells
     - place
     - +0.013
     - 0
     - -0.016
     -
     - not routed
     - 10,906 (81.2%)
     - ``ebu_top_cts.rst``
   * - 21
     - top, run 20's placement routed globally with two extra iterations, and five placement changes
     - global route (diagnostic)
     - +0.013
     - 0
     - -0.016
     - 6,270
     - not routed
     - 10,906 (81.2%)
     - ``ebu_top_route.rst``
   * - 22
     - top, 130 um column, density 0.5, lower layer adjustments, 454.152 x 194.40 um
     - global route (diagnostic)
     - +0.011
     - 0
     - -0.017
     - 98
     - not routed
     - 11,017 (77.3%)
     - ``ebu_top_route.rst``
   * - 23
     - partition, present synthesis (18,154 cells), rebuilt by make
     - final, GDS, full sign-off
     - -0.024
     - -0.044
     - +0.004
     - 0
     - 0
     - 4,014 (59.0%)
     - ``ebu_partition_route.rst``
   * - 24
     - partition, ECO routing only the changed nets (failed)
     - ECO, stopped
     -
     -
     -
     -
     - 870,694
     -
     - ``ebu_partition_route.rst``
   * - 25
     - partition, ECO with a full detailed route, database written after extraction
     - final, GDS, full sign-off
     - +0.016
     - 0
     - +0.004
     - 0
     - 3,169 corner spacing, 8,356 minimum area
     - 4,016 (59.0%)
     - ``ebu_partition_route.rst``
   * - 26
     - top through make, 130 um column, present RTL and flow, eight threads; timing after the clock tree
     - global route, stopped on overflow
     - -0.120
     - -15.1
     - +0.006
     - 390
     - not routed
     - 12,687 (79.3%)
     - ``ebu_top_route.rst``
   * - 27
     - partition, ECO with split clock buffers and patches kept
     - final, GDS, full sign-off
     - +0.029
     - 0
     - -0.0002
     - 0
     - 0
     - 4,025 (59.0%)
     - ``ebu_partition_route.rst``
   * - 28
     - top, tag SRAMs beside the channel's mouth, trim mended, late clock gates delayed; after the clock tree
     - clock tree
     - +0.009
     - 0
     - -0.054
     - 0.098 (placement)
     - not routed
     - 12,708 (79.3%)
     - ``ebu_top_route.rst``
   * - 28
     - the same, clock nets at default width and spacing; after the global route stage
     - global route; detailed route stopped (timing not nearly met)
     - -0.477
     - -5.80
     - +0.006
     - 0
     - not routed
     - 13,316 (80.0%)
     - ``ebu_top_route.rst``
   * - 29
     - top, detailed route of run 28's global route database
     - detailed route, stopped in its eighth iteration (13,517 violations after the seventh)
     - -0.477 (global route)
     - -5.80 (global route)
     - +0.006 (global route)
     - 0
     - 13,517 (router, iteration 6)
     - 13,316 (80.0%)
     - ``ebu_top_route.rst``
   * - 30
     - top, setup repaired after the global route stage's last full route; on run 28's clock tree database
     - global route
     - -0.172
     - -4.79
     - +0.006
     - 0
     - not routed
     - 13,318 (80.0%)
     - ``ebu_top_route.rst``
   * - 31
     - top, scan chains stitched again by clock net after the tree; after the clock tree
     - clock tree
     - +0.009
     - 0
     - -0.029
     - 0.098 (placement)
     - not routed
     - 12,225 (78.7%)
     - ``ebu_top_route.rst``
   * - 31
     - the same; after the global route stage
     - global route, stopped on overflow after its last incremental route
     - -1.204
     - -1,000
     - +0.007
     - 206
     - not routed
     - 12,703 (79.3%)
     - ``ebu_top_route.rst``
   * - 32
     - top, the global route stage routing again in full after an overflowing incremental route; on run 31's clock tree database
     - global route, stopped on overflow after the full route
     - -0.960
     - -26,696
     - -0.016
     - 313
     - not routed
     - 12,703 (79.3%)
     - ``ebu_top_route.rst``
   * - 33
     - top, clock gates of port registers tapped higher and hold repair with HB4xp67; after the clock tree, from run 28's placement
     - clock tree
     - +0.010
     - 0
     - +0.005
     - 0.098 (placement)
     - not routed
     - 12,110 (78.6%)
     - ``ebu_top_route.rst``
   * - 33
     - the same; after the global route stage
     - global route
     - -0.045
     - -1.26
     - +0.007
     - 0
     - not routed
     - 12,504 (79.1%)
     - ``ebu_top_route.rst``
   * - 33
     - the same; detailed route stopped after nine iterations, and the final stage
     - final (GDS, sign-off run; the route keeps its violations)
     - -0.114
     - -35.4
     - +0.001
     - 0
     - 5,933 (router)
     - 12,504 (79.1%)
     - ``ebu_top_route.rst``
   * - 34
     - top, run 28's placement, the clock tree stage with the mended scan restitch
     - clock tree (equiv passes on it)
     - +0.010
     - 0
     - +0.005
     - 0.098 (placement)
     - not routed
     - 12,110 (78.6%)
     - ``ebu_top_route.rst``
   * - 35
     - partition, ECO from run 27's route with stronger clock gates and a hold target of 12, then 8 ps (not taken)
     - ECO (12 ps: stopped at the buffer limit; 8 ps: routed clean, timing read after the route)
     - -0.224
     - not read
     - -0.010
     - not read
     - 0 (router)
     - not read
     - ``ebu_partition_route.rst``
   * - 36
     - partition, the same ECO routing only the changed nets (not taken)
     - ECO, router stopped with a segmentation fault
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ``ebu_partition_route.rst``
   * - 37
     - top, run 34's tree, global route with fewer M2 to M5 tracks in the column's middle (stopped)
     - global route, stopped in its first route after 55 minutes
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 12,110 (78.6%)
     - ``ebu_top_route.rst``
   * - 38
     - top, run 34's tree through the global route stage
     - global route
     - -0.028
     - -0.24
     - +0.008
     - 0
     - not routed
     - 12,508 (79.1%)
     - ``ebu_top_route.rst``
   * - 38
     - the same; detailed route stopped after nine iterations, and the final stage
     - final (GDS, sign-off run; the route keeps its violations)
     - -0.094
     - -28.7
     - -0.007
     - 0
     - 5,671 (router)
     - 12,508 (79.1%)
     - ``ebu_top_route.rst``
   * - 39
     - top from the floorplan, global placement at a density of 0.40 with soft blockages over the channels
     - place
     - -0.077
     - -18.0
     - -0.018
     - 0.100
     - not routed
     - 11,185 (77.5%)
     - ``ebu_top_route.rst``
   * - 39
     - the same; after the clock tree
     - clock tree
     - -0.047
     - -1.52
     - +0.006
     - 0.100 (placement)
     - not routed
     - 12,301 (78.8%)
     - ``ebu_top_route.rst``
   * - 39
     - the same; after the global route stage
     - global route
     - -0.020
     - -0.12
     - +0.004
     - 0
     - not routed
     - 12,686 (79.3%)
     - ``ebu_top_route.rst``
   * - 39
     - the same; detailed route stopped after nine iterations, the final stage and a whole sign-off run (old grid)
     - final
     - -0.064
     - -8.8
     - -0.007
     - 0
     - 227 (router), 23 DRC markers, 25 shorts
     - 12,686 (79.3%)
     - ``ebu_top_route.rst``
   * - 40
     - top: run 39's placement and tree, M8 and M9 straps 0.96 um every 3.0 um, leaf repair in groups of eight, detailed route to its end, ECO swaps; final and sign-off
     - final, sign-off run
     - -0.074
     - -8.4
     - -0.002
     - 0
     - 0 (router, DRC, LVS clean)
     - 12,691 (79.3%)
     - ``ebu_top_route.rst``
   * - 41
     - partition from run 27's route: the same ECO round, then threshold-voltage swaps of two clock gates, one clock buffer and one register
     - final, sign-off run
     - +0.027
     - 0
     - +0.0005
     - 0
     - 0
     - 4,025 (59.0%)
     - ``ebu_partition_route.rst``
   * - 42
     - partition, the same with the data-slew swaps as well (three drivers)
     - final, sign-off run: SIGNOFF PASS
     - +0.027
     - 0
     - +0.0005
     - 0
     - 0
     - 4,025 (59.0%)
     - ``ebu_partition_route.rst``
   * - 43
     - partition on the 136.08 x 100.44 um outline, 8 threads; ECO at a 10 ps hold target stopped after an hour in its incremental global route, at 5 ps stopped to take the trunk rule
     - route
     - +0.017 (extracted)
     - 0
     - -0.002 (extracted)
     - 0
     - 0
     - 4,032 (57.7%) after global route
     - ``ebu_partition_route.rst``
   * - 44
     - top on the 418.296 x 216.00 um outline, run 43's tree-stage views, by hand on 6 threads
     - global route
     - -0.026
     - -0.073
     - +0.008
     - 0
     - not routed
     - 13,083 (79.2%)
     - ``ebu_top_outline.rst``
   * - 45
     - partition: run 43's tree with the trunk rule for the global route; ECO with a fresh global route stopped, then swaps alone
     - final, sign-off run: FAIL (ir 0.793%, 60 slow pins), both pending
     - +0.011
     - 0
     - +0.005
     - 0
     - 0 (router, DRC, LVS clean)
     - 3,976 (58.0%)
     - ``ebu_partition_route.rst``
   * - 46
     - top: the changed RTL (commit d568735) and settings on the new outline, run 45's global-route views, by hand on 6 threads
     - clock tree
     - +0.012
     - 0
     - +0.010
     - 
     - not routed
     - 12,890 (79.0%)
     - ``ebu_top_outline.rst``
   * - 47
     - top by make on run 45's final views (commit 72dd85f)
     - place
     - +0.015
     - 0
     - -0.014
     - 
     - not routed
     - 11,502 (77.5%)
     - ``ebu_top_outline.rst``
   * - 47
     - top by hand in the checkout on run 45's views: the clock tree (commit 23a38a7), then the global route with a final slew repair and an incremental route that was not kept (runs/ebu_top_outline.rst)
     - global route; detailed route stopped in its fourth iteration (43,048 violations after the third; run 40: 15,228)
     - -0.072
     - -4.738
     - -0.011
     - 0
     - not routed
     - 13,921 (80.2%)
     - ``ebu_top_outline.rst``
   * - 48
     - partition trials from run 45's floorplan: denser M5 straps, split gated roots, slew repair after the last route, a fresh last route, an ECO slew round
     - global route (six trials), one routed and signed off: FAIL ir (row left with nothing under it), 156 slow pins
     - +0.040
     - 0
     - +0.005
     - 0
     - 0 (router, DRC)
     - 3,952 (57.8%)
     - ``ebu_partition_route.rst``
   * - 49
     - partition with M5 straps every 4.32 um, flow otherwise as run 45
     - final, sign-off run: OPEN (electrical), ir passes
     - +0.027
     - 0
     - +0.005
     - 0
     - 0 (router, DRC, LVS clean)
     - 3,944 (57.7%)
     - ``ebu_partition_route.rst``
   * - 50
     - partition from run 49's placement: clock branch nets split at the tree stage (20 um), drivers sized after the global route's last hold repair; by hand, 4 and 6 threads
     - final, sign-off run without record: slack -1.3 ps (8 port paths), electrical met
     - +0.010 (after the ECO's setup swaps; -0.001 before)
     - 0
     - +0.005
     - 0
     - 0 (router, DRC, LVS clean)
     - 3,996 (57.4%)
     - ``ebu_partition_route.rst``
   * - 51
     - top on partition run 49's views: slew margin 20% at the global route, branch nets split at the tree stage; place and tree by make, global route by hand
     - global route; detailed route stopped after three iterations (38,259 violations after the third)
     - -0.021
     - -0.146
     - +0.014
     - 0
     - not routed
     - 13,246 (79.4%)
     - ``ebu_top_outline.rst``
   * - 52
     - partition, run 50's flow by make at commit 934b96d, 8 threads
     - final, sign-off run: FAIL only on the electrical row with nothing under it; trunk 95.0% (check fails by about 1 um)
     - +0.010
     - 0
     - +0.005
     - 0
     - 0 (router, DRC, LVS clean)
     - 3,996 (57.4%)
     - ``ebu_partition_route.rst``
   * - 53
     - partition, branch nets split only over 30 um; by hand, 4 threads
     - final, sign-off run without record: all met, the electrical row with nothing under it; trunk 95.3%
     - +0.037
     - 0
     - +0.005
     - 0
     - 0 (router, DRC, LVS clean)
     - 4,025 (57.6%)
     - ``ebu_partition_route.rst``
   * - 54
     - partition, run 53's flow by make at commit e36f205, 8 threads
     - final, sign-off run: PASS (28 passed); trunk 95.3%, SLVT 1.3%, scan shift and floorplan pass
     - +0.0355
     - 0
     - +0.0053
     - 0
     - 0 (router, DRC, LVS clean)
     - 4,025 (57.6%)
     - ``ebu_partition_route.rst``
   * - 55
     - top trial: run 51's placement with a 60 um wire limit, by hand; then a legalization (the incremental global placement meant before it skipped itself, GPL-0156), and the tree stage from the placement
     - clock tree
     - +0.012
     - 0
     - +0.012
     - 
     - not routed
     - 12,825 (78.9%)
     - ``ebu_top_outline.rst``
   * - 56
     - top by make on partition run 54's views, run 51's flow (commit 03777f9)
     - clock tree; not routed (the spread placement of run 57 taken forward instead)
     - +0.007
     - 0
     - +0.013
     - 
     - not routed
     - 12,942 (79.1%)
     - ``ebu_top_outline.rst``
   * - 57
     - top: run 56's global placement, the placement spread after its first repair (0.52 on 64 x 64 bins, the committed placement stage); placement, tree, global and detailed route by hand at 8 threads
     - detailed route, not converged: 5,038 violations after iteration 10 (9,995 after iteration 5), almost all in the miss queue's area; still running when recorded
     - -0.065 (global route)
     - -0.446
     - +0.012
     - 0
     - not routed clean
     - 13,882 (80.1%)
     - ``ebu_top_outline.rst``
   * - 58
     - top by make on a 136 um column (die 434.280 x 216.00 um), run 57's flow
     - placement; stopped in the tree stage (the input-port register credit_return had been placed 382 um from its port)
     - -0.124
     - -0.398
     - -0.017
     - 
     - not routed
     - 12,261
     - ``ebu_top_outline.rst``
   * - 59
     - top by make: run 58 with input-port registers moved beside their ports after the global placement and the spread at 0.47
     - global route failed: overflow 29,669 in and around the central channel's western half (the spread had moved the command bus's branch points into the column); tree stage -0.032 ns, +0.010 ns
     - -0.010 (placement)
     - -0.089
     - -0.018
     - 29,669
     - not routed
     - 12,362
     - ``ebu_top_outline.rst``
   * - 60
     - top by make: run 59's flow with the spread holding the cells east of the partitions' west edge (403 nets across the central channel against 616)
     - tree stage; global route stopped unfinished at the end of the session
     - -0.086 (tree stage)
     - -14.049
     - +0.009
     - 
     - not routed
     - 12,241 (placement)
     - ``ebu_top_outline.rst``
   * - 60a
     - top trial by hand, six threads: run 59's global placement without the spread
     - global route (tree stage +0.013 ns, -0.031 ns)
     - -0.018
     - -0.132
     - -0.033
     - 0
     - not routed
     - 
     - ``ebu_top_outline.rst``

   * - 61
     - partition rebuilt by make from the committed files on a new build machine, 8 threads (run 54's flow)
     - final, sign-off run: PASS (29 passed), every figure equal to run 54's
     - +0.0355
     - 0
     - +0.0053
     - 0
     - 0 (router, DRC, LVS clean)
     - 4,025 (57.6%)
     - ``ebu_top_constraints.rst``
   * - 62
     - top by make on run 61's views: the register block's change after two failing bench steps (``locks``: an unlock written while ``LOCK_CMD.BUSY`` read 1 replaced the waiting lock; ``rehash``: a ``HASH_APPLY`` write at the end of an apply started a second one), setup uncertainty of 91 ps and hold of 31 ps at the partitions' clock pins, ``hclk`` synchronous to ``clk`` in ``shift``
     - global route (placement -0.007 ns, tree stage +0.011 ns and +0.011 ns hold); detailed route stopped by the end of the session after iteration 6 with 6,748 violations, nine in ten in one 20 by 10 um spot of repair buffers at the column's east middle
     - -0.024
     - -0.046
     - +0.014
     - 0
     - 6,748 after iteration 6 (not finished)
     - 13,047 (76.3%)
     - ``ebu_top_constraints.rst``
   * - 63
     - top from run 62's tree stage: repair buffers in 10 um bins over 55% moved toward their loads and the cells there padded before the first global route; detailed route ended after its iteration 2 as a first pass to sign-off
     - final and GDS with 24,761 routing violations kept; sign-off run: FAIL (21 passed; routing, drc, lvs, slack, clocks, record failed; ir, electrical, goals open); run again with every failing item pending and ``--record``: OPEN (21 passed); hand-off views
     - -0.101
     - -20.698
     - +0.008
     - 0
     - 24,761 after iteration 2 (not finished)
     - 13,085 (76.3%)
     - ``ebu_top_constraints.rst``
   * - 64
     - top, detailed route of run 63's global route database with the router's schedule to its iteration 18 at twelve threads (settings not kept)
     - detailed route, stopped in its iteration 13 after 3 h 11 min; no database
     - -0.030 (global route)
     - -0.491 (global route)
     - +0.015 (global route)
     - 0
     - 2,798 after iteration 12 (not finished), 92% in x 70 to 90 um, y 90 to 120 um
     - 13,085 (76.3%)
     - ``ebu_top_constraints.rst``
   * - 65
     - partition rebuilt by make from the committed files on an empty build folder, 8 threads (run 61's flow)
     - final and GDS; sign-off run: PASS (29 passed), every figure equal to run 61's; own checks: metal spacing over the whole die passes, clock slew at every clock pin fails (244 pins over 40 ps at SS, worst 78.3 ps)
     - +0.0355
     - 0
     - +0.0053
     - 0
     - 0 (router, DRC, LVS clean)
     - 4,025 (57.6%)
     - ``ebu_partition_clock_slew.rst``
   * - 66
     - partition from run 65's placement, every slow clock net repaired at the tree stage (stronger driver, split or buffer) to 32 ps, hold buffer limits 25% (tree) and 6% (last global route); not kept
     - global route, stopped: hold -26.5 ps on the drain's scan inputs after its last repair, 11,730 overflows in the incremental route after legalization
     - +0.053 (tree stage)
     - 0
     - +0.004 (tree stage)
     - 11,730
     - not routed
     - 3,969 (57.2%, tree stage)
     - ``ebu_partition_clock_slew.rst``
   * - 67
     - partition from run 65's placement, trial outside make: tree buffers BUFx4 to BUFx12f, branch nets split from 20 um, clock gates ICGx2, a buffer beside the ``clk`` port, stronger clock drivers to 32 ps; put in the flow as run 69
     - final (no GDS, no sign-off run); clock slew at every clock pin: 17 pins over 40 ps at SS (worst 47.7 ps), 4 at TT, 4 at FF
     - +0.035 (own extraction)
     - 0
     - +0.006
     - 0
     - 0 (router)
     - 3,939 (57.0%)
     - ``ebu_partition_clock_slew.rst``
   * - 68
     - top by make at commit 9174e91 (run 63's flow) on run 65's partition views, in a build folder of its own, 8 threads, run 63's database not having been kept
     - final and GDS with 24,761 routing violations kept, every stage's figures equal to run 63's; no sign-off run; own checks: metal spacing over the whole die fails on M1 to M7 (28 M1, 628 M2, 2,409 M3 gaps, all at the router's violations), clock slew at every clock pin fails (503 pins over 40 ps at SS, worst 108.5 ps)
     - -0.101
     - -20.698
     - +0.008
     - 0
     - 24,761 after iteration 2 (not finished)
     - 13,085 (76.3%)
     - ``ebu_top_space.rst``
   * - 69
     - partition by make from run 65's synthesis, 8 threads: trial 67's tree in the flow (tree buffers BUFx4 to BUFx12f, branch nets split from 20 um, clock gates ICGx2, clock drivers sized to 32 ps, a buffer beside ``clk``) and the ECO's threshold swaps on clock drivers over 36 ps
     - final and GDS; sign-off run: PASS (29 passed; the run before it with ``--record``); own checks: clock slew at every clock pin fails (16 pins over 40 ps at SS, worst 45.4 ps; 4 at TT, 4 at FF), metal spacing over the whole die, trunk 95.1%, SLVT 1.3%, floorplan and scan shift pass
     - +0.0331
     - 0
     - +0.0036
     - 0
     - 0 (router, DRC, LVS clean)
     - 3,939 (57.0%)
     - ``ebu_partition_clock_slew.rst``
