Top on the 418.296 x 216.00 um outline
======================================

The die was brought from 454.152 x 194.40 um (2.34 to 1) to 418.296 x
216.00 um (1.94 to 1) with partitions of 136.08 x 100.44 um and a top column
of 120 um (chapter Specification, section Floorplan). These runs judge the
new floorplan and then build the top on it.

Run 44: the new floorplan through global route
----------------------------------------------

The committed flow of that time (RTL of commit 5d01209, run 40's settings)
was run by hand in a separate checkout on 6 threads, with the partition's
views written from run 43's clock tree database (placement parasitics, one
corner a session). It judges the outline, not the final timing: the views
lack the partition's routed clock.

.. code-block:: text

   stage        setup WNS   setup TNS   hold WNS   cells    overflow
   place        -0.062 ns   -2.586 ns   -0.013 ns  76,124
   clock tree   -0.047 ns   -0.549 ns   +0.005 ns  82,692
   global route -0.026 ns   -0.073 ns   +0.008 ns  85,831   0

   run 40, for comparison (454.152 x 194.40 um)
   place        -0.077 ns  -18.014 ns   -0.018 ns  72,980
   clock tree   -0.047 ns   -1.520 ns   +0.006 ns  79,011
   global route -0.018 ns   -0.086 ns              81,688   0

The first global route of the stage ended without overflow after two extra
iterations (M2 50%, M3 46%, M4 42% used). The column's 10 um bins over 60%
full, counted from the cells' area over the rows' area:

.. code-block:: text

   database                          column bins   over 60%   fullest
   run 44 placement                  224           18         83%
   run 44 global route               224           69         97%
   run 40 global route               211           50         95%

The fullest bins lie under the ``mem_`` pins on the north edge (the fetch
port's registers) and at x 60 um, y 50, 110 and 130 um. The column is 4%
fuller at the global route than run 40's, which routed clean, so the outline
goes on to a full run. Nothing of run 44 was routed in detail.

.. image:: ebu_top_place_run44.png

Run 44 after placement, cell density by 10 um bin: the column in the west,
the partitions in two rows, the central channel and the vertical channel
between them, and the east strip.

The floorplan check passes on run 44's placement, the outline ratio among its
items. On run 40's placement it fails twice: on the ratio (2.336 to 1) and on
the supply pin layer, since pdngen had also made pins of the M7 straps where
they reach the die's edge (314 per rail). The power grid stage now draws the
top's supply pins on its M9 straps alone.

.. code-block:: text

   check_floorplan: pass outline ratio: 418.30 x 216.00 um, 1.937:1, long side north (target 1.9 to 2.1, long side north)
   check_floorplan: pass pin layers: 0 above M7 or supply off M9
   check_floorplan: pass central channel: 11.88 um (at most 12.0)
   check_floorplan: pass vertical channel: 11.66 um (at most 12.0)
   check_floorplan: pass east channel: 11.99 um (at most 12.0)
   check_floorplan: pass M7 tracks of the network on chip: 2179 reserved over the die, 0 missing, 0 supply shapes on them
   check_floorplan: all checks pass for ebu_top

Run 46: the changed RTL and settings at placement
-------------------------------------------------

The top's netlist of commit d568735 (the miss queue's release pick and the
parity count, 50,714 cells) was placed by hand on the new outline with the
top's new settings (``max_wire_length`` 45 um, a 40% slew margin at the global
route, a 15 ps hold margin, leaf clock groups of at most 25 um, no adjustment
on M6 and M7, 25 ps of hold uncertainty at the partitions' clock pins) and the
partition views written from run 45's global route database.

.. code-block:: text

   run   setup WNS   setup TNS    hold WNS   cells    column bins over 60%
   44    -0.062 ns   -2.586 ns    -0.013 ns  76,124   18 of 224
   46    +0.010 ns    0            -0.014 ns  77,331   25 of 223

Setup is met after placement for the first time at the top. The repair found
3,076 long wires against 2,003 at the 60 um limit and inserted 21,784 buffers
against 17,856, and the column is a little fuller.

Run 46's clock tree stage, on the same interim views, ended at +0.012 ns of
setup and +0.010 ns of hold with 86,235 cells (run 44: -0.047 ns, +0.005 ns,
82,692 cells); the 15 ps hold margin and the shorter wires cost about 3,500
cells. 182 clock gates missed their enable and 131 of them were delayed by 225
buffers.

Run 47 is the top built by ``make`` on run 45's final partition views. Its
placement reads +0.015 ns of setup with no failing endpoint, -0.014 ns of hold
before the tree, and 77,319 cells.

Run 47, clock tree and global route
-----------------------------------

The clock tree stage ran by ``make`` (commit 23a38a7, 69 minutes on 8
threads): +0.013 ns setup, +0.013 ns hold, 86,155 cells. The global route
stage ran by hand in the checkout on the same partition views, with a
``flow/grt.tcl`` that added a slew repair and an incremental route at the end
of the stage (a change not kept, since it made the partition worse in run 48),
in 2 hours 11 minutes:

.. code-block:: text

   first slew repair on the global route (40% margin): 8,004 violations, 6,880 buffers in 3,659 nets
   leaf clock repair: 216 nets, 431 buffers; then 30 nets, 40 buffers
   setup repair: 1,279 endpoints; hold repair: 666 endpoints, 377 buffers
   end of stage: setup -0.072 ns (TNS -4.738 ns), hold -0.011 ns, 94,838 cells, 80.2%, overflow 0
   22 pins over 90 ps: inputs of the column tree's leaf buffers (clkbuf_leaf_3x_clock_column_clk, up to 139 ps)

The worst setup paths end in the miss queue and at the tag and query
registers (query_set[0], act_tag[*], my_state of entry 18, -0.072 to
-0.052 ns), and the last repair of the stage does no setup repair
(``grt_last_setup_repair`` is off at the top). The column's leaf buffers are
the top's form of the partition's gated-root class: a branch net whose loads
are buffers, which repair_design leaves alone. The detailed route was started
at -0.072 ns, against the rule of starting only with timing nearly met, to
learn the route's own slew and trunk figures on the new outline. It did not
converge and was stopped after 84 minutes, in its fourth iteration:

.. code-block:: text

   iteration   run 47 violations   run 40 violations (earlier outline)
   0           71,338              46,148
   1           42,576              16,767
   2           43,048              15,228
   3           stopped             1,695

The global route's layer usage is close to run 40's (M2 48.7% against 51.3%,
M3 45.0% against 47.9%), but the top has 94,838 cells against 81,688 and its
core is fuller (80.2% against 79.3% with the macros; the first slew repair of
the global route stage alone added 6,880 buffers). The router's report after its third
iteration (``5_2_route_drc.rpt-2.rpt``, 32,722 markers read) puts them in the
column: 29,807 between x = 30 and 90 um, 2,669 more within its 120 um, and 246
in the rest of the die; 26,144 are on M2 to M4 (end-of-line keep-out 10,000,
shorts 9,261, spacing 5,248). The top's settings of runs 46 and 47 (wire length
45 um, a 40% slew margin at the global route) buy slew with cells the column
cannot route; the next top run has to take cells out of the column (the slew
margin at the global route back towards 20%, with the column's leaf-buffer
nets handled as branch nets) before its detailed route.

Run 51: the top with a 20% slew margin and split branch nets
------------------------------------------------------------

Run 51 is the top on partition run 49's final views, with the global route's
slew margin back at 20% (``route_repair_margin``) and the tree stage's branch
split (``clock_branch_spread`` 20 um over at least 8 buffers, runs 50 to 54 of
the partition). Placement and the tree stage ran by ``make`` (the tree stage
took the split, copied in before it started), the global route by hand with
``flow/grt.tcl`` of commit 934b96d (8 threads each).

A global route trial on run 47's tree database with the 20% margin and the
earlier ``flow/grt.tcl`` (7 threads) first showed the margin's effect: its
first slew repair inserted 1,331 buffers in 731 nets (run 47: 6,880 in 3,659),
and the stage ended with setup repaired and 89,126 cells (run 47: 94,838); the
trial stopped at its end, before writing its database, when its script was
changed under it.

.. code-block:: text

   stage          setup WNS   setup TNS   hold WNS   cells    area, um2 (util.)
   place          +0.018 ns   0           -0.014 ns  77,088   11,466.5 (77.4%)
   clock tree     +0.006 ns   0           +0.011 ns  86,532   12,928.1 (79.1%)   22 branch nets split behind 58 buffers
   global route   -0.021 ns   -0.146 ns   +0.014 ns  88,915   13,246.1 (79.4%)   overflow 0 (47 minutes)

   global route stage: first slew repair 1,266 violations, 1,330 buffers in 725 nets; leaf clock repair
   232 nets, 469 buffers; setup repair 525 endpoints; hold repair 357 endpoints, 258 buffers; second
   slew repair 164 buffers, 23 leaf nets; last hold repair 64 buffers; 50 drivers sized up, 8 nets left
   at the largest size

On the global route's estimate 21 pins read over 90 ps (55 over 72 ps), most
of them loads of fanout-tree buffers (BUFx24) of the hash matrix that drive 22
to 38 loads over 50 x 13 um at the column's north-west, whose drivers are
already at the largest size.

The detailed route (8 threads) did not converge and was stopped after three
iterations, 68 minutes in, at 33.5 GB:

.. code-block:: text

   iteration   run 51 violations   run 47   run 40 (earlier outline)
   0           66,054              71,338   46,148
   1           38,108              42,576   16,767
   2           38,259              43,048   15,228

The router's report after iteration 2 (30,250 markers read) puts them in the
column between x = 40 and 100 um and y = 100 and 180 um, on M2 (8,983), M3
(8,611) and M4 (6,548); end-of-line keep-out, shorts and spacing lead. Cell
density in 10 um bins of the column (cell area over row area, read from each
database by a diagnostic script that is not part of the repository):

.. code-block:: text

   database                  column cells   share of rows   bins over 60%   over 70%
   run 40, placement         65,137         46.3%           16              4
   run 40, global route      73,015         52.8%           54              16
   run 51, placement         69,214         46.0%           23              4
   run 51, tree              77,007         51.7%           62              21
   run 51, global route      79,264         53.1%           72              27

The column holds about the same share of its rows as in run 40, but in 8.6%
more cells, and 27 bins are over 70% against 16, in the middle of its upper
half, where the violations are. Fewer cells alone (88,915 against run 47's
94,838) did not make the route converge; the next top run has to lower the
pin density of the column's upper middle before the detailed route (the
placement's spread there, or room kept for the tree stage's and the repairs'
buffers), judged by a density map and two router iterations before a full
route.

The cells in the window x = 40 to 100 um, y = 100 to 180 um of run 51's global
route database, by the prefix of their names (the same window of run 40's
database lies on a column 10 um wider and 22 um shorter, so it compares only
roughly):

.. code-block:: text

   kind                                     run 51            run 40
   logic from synthesis (_*)                9,973  1,103.9    9,746  1,057.1 um2
   registers and named cells                1,662    609.4    1,809    662.0
   wire* (slew and capacitance repair)      5,622    451.4    3,926    355.9
   gain* (fanout trees at placement)        2,451    406.3    2,098    353.5
   max_length* (45 um wire limit)             964     83.8      444     49.6
   load_slew*                                 920     78.9    1,016     96.0
   hold*                                      578     58.8      259     25.6
   rebuffer*, clone* (timing repair)          148     14.0      204     19.6
   clock buffers of every kind                718    166.4      592    143.6
   all                                     23,036  2,973     20,094  2,763

The repair buffers of long wires (``wire*`` and ``max_length*``, 6,586 against
4,370) make most of the difference; the 45 um wire limit that run 40's slow
pins brought in, and the column's greater height, are the likely causes, not
yet tried apart.

Top trunk rule trials on run 47's tree database
-----------------------------------------------

Two first global routes of run 47's tree database (settings of run 51, a
diagnostic script outside the repository, 2 threads each) measured the clk
trunk's guides by layer (each guide's length less its width):

.. code-block:: text

   rule on the trunk nets        first global route                        trunk guides on M6 and M7
   none (the flow)               ended after 2 extra iterations, 1 minute   92.9% of 12,468 um (M4 3.0%, M5 4.0%); hclk 100%
   default width and spacing     still removing overflow in its 41st        not measured
                                 extra iteration after about 9 minutes,
                                 stopped

A first trial with the tree builder's double-spacing rule (the partition's
trunk rule, 1,682 nets) was also still in its first route after 20 minutes
and was stopped, as in runs 28 and 40. With a rule of either spacing the
top's first global route had not ended when stopped, so the rule has not
served the top; without it the guides already hold 92.9% on M6 and M7, and
run 40 lost the rest in the detailed route's pin access, delay-cell chains and
clock-gate outputs (``ebu_top_route.rst``).

Run 55: placement with a 60 um wire limit (trial)
-------------------------------------------------

Run 55 is run 51's floorplan and placement by hand in a worktree with the
top's wire limit at 60 um (run 40's value) instead of 45 um, on the same
partition views, to see whether the limit fills the column's upper middle.
Cell density in the column after placement (cell area over row area, 10 um
bins, the same diagnostic script):

.. code-block:: text

   database                                   cells    column   bins over 60%   over 70%   window x 40-100, y 100-180
   run 51, placement (45 um)                  77,088   46.0%    23              4          55.8% (21,143 cells)
   run 55, placement (60 um)                  75,282   45.7%    21              3          55.1% (20,332 cells)
   run 55, then global_placement
   -incremental and a legalization (the
   placer skipped itself, see below)          75,282   45.8%    18              2          55.1%
   run 51, tree stage                         86,532   51.7%    62              21         60.5% (22,365 cells)
   run 55, tree stage (from its placement,
   without the incremental placement)         84,513   51.3%    58              20         59.6% (21,442 cells)

Setup after placement is +0.015 ns (run 51: +0.018 ns), and after the tree
stage +0.012 ns setup and +0.012 ns hold (run 51: +0.006 and +0.011 ns), with
23 branch nets split behind 57 buffers. The limit accounts for
about 1,800 of the placement's cells and little of the window's fill: the
window is about 55% full from placement on, against 46% for the column.

Correction (read again in run 56's session): the incremental global placement
of this trial did not run. Its log reads "Identified all instances as placed.
Skipping incremental mode" (GPL-0156), since ``-incremental`` places only
unplaced cells, so the row above shows a second legalization and says nothing
about whether a global placement can spread the window. Run 56 below tries
that.

Run 56: where the column's upper middle fills
---------------------------------------------

Run 56 is the top by ``make`` on partition run 54's views with run 51's flow
(floorplan, placement and tree stage; not routed). The same diagnostic
density script (cell area over row area in 10 um bins; "window" is x = 40 to
100 um, y = 100 to 180 um) reads each step:

.. code-block:: text

   database                            cells    column   window   bins over 60%   over 70%
   run 51, global placement            -        34.2%    34.3%    0               0
   run 56, placement                   77,070   46.2%    55.8%    20              4
   run 56, tree stage                  86,644   51.9%    60.5%    59              21

The global placement leaves the window as full as the rest of the column;
the repair after it (fanout trees, slew and wire-length buffers) fills it to
56%. A fresh global route of run 51's database (diagnostic, 4 threads, the
flow's layer adjustments) ended without overflow, and its guides use the
window's raw tracks far more than the column's south half:

.. code-block:: text

   guide wire over raw tracks   M2    M3    M4    M5    M6    M7
   window                       38%   65%   62%   50%   44%   19%
   column, y below 100 um       26%   36%   36%    8%   10%    3%

The nets with the most guide wire in the window are fanout-tree nets of 13
to 37 loads spread over about 40 x 35 um. Traced through the netlist (a
diagnostic breadth-first walk to the registers), their sources are the
dispatch's ``slot_target`` and ``error_slot`` registers and the miss queue's
``release_entry`` and ``buffer_busy`` registers, and their loads end on the
miss queue's ``entry`` and ``g_entry[*].my_has_way`` registers: the write
enables and data of the miss queue's 64 entries, held in flops.

Trials on run 56's floorplan and grid, each by hand outside the flow:

.. code-block:: text

   trial                                              result
   partial placement blockage over the window,        window 23.8% at global placement, but the first
   70% of its sites, at the global placement          repair added 30,098 buffers (run 56: 21,581) and the
                                                      timing repair started at -1.101 ns (-0.823 ns);
                                                      stopped in the timing repair
   the same at 55%                                    28,688 buffers, -0.931 ns at the start; stopped
   routability-driven global placement                inflation +0.24%; placement 77,801 cells, window
   (the placer's own estimate)                        55.0%, 22 bins over 60%
   global route of run 51 with adjustments            overflow still being removed after 15 extra
   M2 0.5, M3 0.4, M4 0.3, M5 0.2                     iterations; stopped
   the flow's adjustments and, over the window        overflow still being removed after 11 extra
   alone, M2 0.6, M3 0.5, M4 0.4                      iterations; stopped
   a second global placement of the finished          window 46.6 to 47.0%, no bin over 70%, but setup
   placement from its positions (0.52, fine or        -0.164 to -0.275 ns after it with no repair left
   64 x 64 bins)                                      to follow
   a second global placement after the first         run 57 below
   repair, before legalization (0.52, 64 x 64 bins)
   the same at 0.56                                   82,877 cells, window 54.8%, 30 bins over 60%
   the same at 0.52, then every buffer removed        72,463 cells, window 55.4%, 30 bins over 60% and
   and the repair run again                           7 over 70%: the new buffers go back to the window
   that, spread once more before legalization         78,578 cells, window 52.5%, 10 bins over 60%, setup
                                                      -0.058 ns after placement

The window's wire demand is real: the global router could not keep it
without overflow once its tracks there were derated further. Keeping room at
the global placement (the blockage) stretched every net that crossed it and
cost a third more buffers; spreading after the first repair, when the
buffers exist, costs fewer.

Run 57: the placement spread after its first repair
---------------------------------------------------

Run 57 is run 56's global placement with the placement stage of this commit
(``place_spread_density`` 0.52 on 64 x 64 bins, ``flow/place.tcl``), by hand
at 8 threads; the tree stage by hand from it.

.. code-block:: text

   database                     cells    column   window   bins over 60%   over 70%   setup      hold
   run 56, placement            77,070   46.2%    55.8%    20              4          +0.015     -
   run 57, placement            83,473   48.8%    51.5%     8              0          +0.001     -
   run 56, tree stage           86,644   51.9%    60.5%    59              21         +0.007     +0.013
   run 57, tree stage           92,242   54.3%    56.4%    56              17         +0.005     +0.011

The spread placement costs 6,400 cells (12,214 um2 against 11,468 um2) and
ends the timing repair at +0.001 ns (run 56: +0.015 ns). After the tree stage its gain is
smaller: the window is 4 points lower, but the column as a whole is 2.4
points fuller. Of its bins over 70%, eight lie along the column's north edge
(y over 198 um, x 30 to 70 um: 1,072 hold buffers and 252 input buffers of
the ports among 402 registers), five at its south-east corner (x 85 to 120
um, y 10 to 40 um: 935 registers and 380 clock buffers among 1,269 gates),
and the rest in the column's middle.

Run 57's placement is in ``ebu_top_place_run57.png`` (``make
ebu_top-picture`` on run 57's placement database: the density map of the placement, the
column in the west).

Run 57's global and detailed route
----------------------------------

The global route stage (by hand, the committed ``flow/grt.tcl``, 8 threads,
35 minutes, 5.7 GB) ended without overflow at -0.065 ns setup (TNS -0.446 ns)
and +0.012 ns hold, with 94,087 cells (run 51: -0.021 ns, 88,915 cells). The
worst path runs from ``credit_return`` to ``u_dispatch.credit_back`` through
35 wire-repair buffers (1.06 ns of the path) and starts on a register whose
clock arrives 150 ps after the capturing one's. The column after the stage
reads 55.4% (run 51: 53.1%), the window 57.7%, with 65 bins over 60% and 18
over 70% (run 51: 72 and 27).

The detailed route (by hand, the committed ``flow/route.tcl``, 8 threads,
about 34 GB):

.. code-block:: text

   iteration   run 57 violations   run 51   run 40 (earlier outline)
   0           65,437              66,054   46,148
   1           30,967              38,108   16,767
   2           31,422              38,259   15,228
   3           14,470              (stopped)
   4           11,345
   5            9,995
   6            9,080
   7            8,548
   8            7,636
   9            6,680
   10           5,038

The route was still running in its iteration 11 when this record was
written; it is not part of the landed figures.

The markers left after iteration 4 (the router's report of that iteration,
binned by a diagnostic script) lie almost all (10,879 of 11,345) in the
column between x = 20 and 100 um and y = 100 and 160 um, on M2 (3,922), M3 (3,074) and M4 (2,585):
end-of-line keep-out, shorts and spacing. The rest of the die is nearly
clean. The cells there (diagnostic count on the global route database, 20 um
windows at x 20-40/y 100-120 and x 60-80/y 140-160) are the miss queue's
registers, the gates between them and wire-repair buffers; hold and clock
buffers are a few percent.

The miss queue's 64 entries (``entry_t``, about 40 bits each) are held in
flops and read through eight one-hot read ports in its logic (``action``,
``release``, ``choice``, ``arrive``, ``leave``, ``send``, ``stage`` and
``list``, each an AND-OR of all 64 entries through ``entry_of``), and its 64
payload words through three more (``word_of``); two more ``entry_of`` reads
feed assertions only. Every entry bit that a port uses runs to that port's
64-input OR tree, and the entries' write enables and data run the other way
from the dispatch: the window's wire demand (M3 65% and M4 62% of the raw
tracks in the guides, against 36% in the column's south half) comes from
this structure, and a placement that spreads it only thins it. The fix that
this record points to is in the RTL: fewer read ports (for instance, ports
shown never to pick in the same cycle sharing one pick, to be checked in the
control chapter's terms first), or the entry array as a register-file macro.
Synthesis already drops the fields that a port does not use. None of this is
done yet, and it needs the bench and the mutant runs again.

The miss queue's read ports, measured
-------------------------------------

Before widening the column, the read ports were measured. A standalone
synthesis of ``ebu_miss_queue`` alone into two-input gates (Yosys, outside
the flow) gives 46,866 cells, about 6,150 of them flops. Forcing one port's
result to zero removes, with the logic behind it: the staging read 8,696
cells, the CAM compare 5,692, the key read 3,965, the list read 2,390, the
send read 1,880, the action read 1,618, the release read 1,165, the leave
read 1,043, the arrive read 896 and the choice read 886. A prototype that lets
the refetch send and the release share the staging read, drops the staging
read of the list's tail, and reads the parity failure count through the
staging word read saved 2,960 cells (6.3%). It passed the bench, coverage,
mutants, ``make latency`` and ``make check-release-pick`` on a copy of the
repository, but it is not cycle-exact, and two-sample bags fell from 241 to
235 rows per 1,000 cycles. Putting the parity target on the same read as
well broke the hit-latency limit (17 cycles) and was dropped. The only
cycle-exact candidate found, one priority tree in place of two, added cells.
None of this is in the RTL. A 6% smaller queue would not have made the 120
um column route, so the column was widened instead.

Runs 58 and 59: the top column widened to 136 um
------------------------------------------------

After the tree stage, run 57's 120 um column held 92,242 cells in 25,728 um2,
while run 40's 130 um column on the earlier outline held 81,688 in 25,039 um2
and routed clean. The column is widened to 136 um
(``flow/settings/ebu_top.tcl``), for a die of 434.280 x 216.00 um, 2.01 to 1
and 93,805 um2, 3.7% over the specification's 90,500 um2 (``ebu_top:goals`` in
``signoff/pending``). The partitions are unchanged and sit 16 um further east.

Run 58 (``make ebu_top-grt`` with the rest of the flow unchanged, 8 threads)
was judged at placement and stopped in the tree stage. The window used for
runs 56 and 57 (x 40 to 100 um, y 100 to 180 um) was hardly emptier, since
the spread after the first repair still stops at 0.52, and setup read -0.124
ns:

.. code-block:: text

   Startpoint: pool_tready (input port clocked by clk)
   Endpoint: credit_return$_SDFF_PN0_
                           560.00  560.00 ^ input external delay
     ... wire13685 to wire13660, 26 repeaters   1311.29   data arrival time
                                                -123.91   slack (VIOLATED)

The placement for wire length had put ``credit_return`` (the output block's
credit register, whose one load is ``u_dispatch.credit_back``) beside that
load at (108.5, 51.3) um, 382 um from ``pool_tready`` on the east edge, so
the whole crossing fell into the 690 ps that the port's budget leaves. In run
57 the same register had landed nearer the east edge by chance. The global
placement stage (``flow/gpl.tcl``) now moves every register that an input
port reaches through logic alone, and that lies more than
``place_port_reach`` (100 um for the top) from its port, beside the port; in
this placement that is ``credit_return`` alone (a diagnostic walk of every
input port found no other register over 100 um from its port). The placement
stage then legalizes it and buffers the other half of the crossing, which has
the whole cycle. Two trials from the same global placement at six threads,
both with the move, set the spread's density:

.. code-block:: text

   placement                        cells    column   window   bins over 60%   over 70%   setup, ns
   run 57, 120 um column, 0.52      83,473   48.8%    51.5%     8              0          +0.001
   run 58, 136 um, 0.52             83,267   46.4%    50.1%    21              0          -0.124
   trial, 136 um, move, 0.52        83,419   46.3%    50.0%    19              0          -0.089
   trial, 136 um, move, 0.47        84,178   43.8%    46.3%     3              0          -0.010
   run 59 (make), move, 0.47        84,178   43.8%    46.3%     3              0          -0.010

Run 59 is ``make ebu_top-grt`` with the move and a spread density of 0.47, and
its placement repeats the second trial exactly. Its worst paths after
placement are the miss queue's CAM match into ``cam_entry`` (-0.010 ns) and
the drain command's bag registers (-0.009 ns).

Run 59's tree stage took 1 hour 21 minutes (its setup repair ran its 2,000
iterations) and ended at -0.032 ns setup (TNS -0.129 ns, worst at
``u_out.south_word[255]`` and a clock gate's enable) and +0.010 ns hold, with
92,860 cells. The column's fill after it is lower than run 57's:

.. code-block:: text

   tree stage        cells    column   window   bins over 60%   over 70%   setup, ns   hold, ns
   run 57            92,242   54.3%    56.4%    56              17         +0.005      +0.011
   run 59            92,860   48.7%    50.5%    41               6         -0.032      +0.010

Its global route then failed: overflow 29,669 after the router's 50 extra
iterations (1 hour 29 minutes), where run 57's route had none after one. A
diagnostic route of the same database without extra iterations read 10,449
(M2 4,558, M4 3,682, M6 1,900), against 641 for run 57's tree database, and
its congestion report puts 9,222 of its 10,357 located overflows in the central channel's western
half (x 140 to 220 um, y 100 to 120 um). There the horizontal layers carry
the command bus from the column's mouth to the partitions' channel edges. The
bus itself has not grown: 350 signals cross the channel at x = 170 um against
338 at the same place in run 57 (x = 154 um). The number of nets crossing,
however, rose from 422 to 616. Tracing ``u_part2/cmd_fill_data[100]`` back to
its source shows why. In run 57 the tree ran as one wire into the channel
and split at x = 143 um. In run 59 it splits at (119, 126) um, still in the
column, and two repeater chains then run side by side through the channel.
The spread after the first repair moves every cell, the channel's repeaters
too, and so it moves the branch points. Counted after each trial placement
(nets crossing x = 170 um within the channel):

.. code-block:: text

   placement (all from run 59's global placement)      crossings   window   bins > 60% / > 70%   setup, ns   cells
   run 59, spread 0.47                                 616         46.3%     3 / 0              -0.010      84,178
   trial, spread 0.52                                  651         50.0%    19 / 0              -0.089      83,419
   trial, no spread                                    403         52.9%    16 / 3              +0.006      75,542
   trial, spread 0.47, cells east of the partitions'   403         44.9%    16 / 0              -0.055      83,412
   west edge held in place                                                                       (TNS -8.24)
   run 57's global placement, run 57 (120 um column)   422         51.5%     8 / 0              +0.001      83,473

Holding the channel's and the east strip's cells in place during the spread
(8,021 cells) keeps the crossings at their unspread count and still empties
the column's middle, at a cost in setup after the placement's repair. The
placement stage now does so (``flow/place.tcl``). Both trials without the
extra crossings were taken through the tree stage and the global route at
six threads, to choose between them on the route.

Run 60 and the trial without the spread
---------------------------------------

Run 60 is ``make ebu_top-grt`` with the committed placement stage (the
spread holding the cells east of the partitions' west edge), 8 threads; its
placement repeats the trial above exactly. The trial without any spread was
taken through the tree stage and the global route at six threads, by hand
from run 59's global placement:

.. code-block:: text

   tree stage                 cells    column   window   bins > 60% / > 70%   setup, ns (TNS)     hold, ns
   run 57 (120 um column)     92,242   54.3%    56.4%    56 / 17              +0.005              +0.011
   run 59, spread 0.47        92,860   48.7%    50.5%    41 /  6              -0.032 (-0.129)     +0.010
   run 60, spread, held       91,725   48.2%    49.0%    48 /  7              -0.086 (-14.049)    +0.009
   trial, no spread           84,325   46.3%    56.8%    43 / 11              +0.013              -0.031

The trial's first global route ended without overflow after two extra
iterations (1 minute 13 seconds), so the central channel carries the bus
again once its repeaters stay on their routes. Run 60's global route was
stopped unfinished at the end of this session. Neither has been detail
routed. The choice between them is the open question: the spread keeps the
column's middle near 49%, where the 120 um column never went below 56% after
its tree stage, but it costs setup (run 60's worst paths are the CAM match
into ``u_miss_queue.cam_entry`` and the entries' own state, -0.05 to -0.09
ns); without it, timing is met after the tree stage but the middle is as
full as run 57's, which did not route.

Run 60's placement (``make ebu_top-picture``, ``ebu_top_place_run60.png``)
shows why it lost setup: the column is laid out in vertical stripes of dense
and sparse rows, about 13 um apart, which the spread with 8,021 cells held
produced and the repair could not undo. Run 59's spread without the hold
left no such stripes.

.. image:: ebu_top_place_run60.png
   :alt: run 60's placement density, the column in the west in vertical stripes, the four partitions east of it

The top's settings now leave the spread off (``flow/settings/ebu_top.tcl``),
which is the trial's configuration: setup met after the tree stage, the
central channel routed without overflow, the column's middle at 56.8%. The
holding code stays in the placement stage for a level that spreads. Whether
the column's middle routes at that fill on the wider column is what the next
detailed route has to show.

The trial's global route stage then finished (by hand, the committed
``flow/grt.tcl``, six threads): overflow 0, no antenna violation, setup
-0.018 ns (TNS -0.132 ns), hold -0.033 ns, 86,196 cells, the column at 47.1%
and its middle at 58.0% (48 bins over 60%, 13 over 70%). The hold miss is
one path at the east edge, from ``pool_tready`` into ``pool_tvalid``'s
register, whose clock arrives 56 ps after the mean arrival that the port's
budget counts from:

.. code-block:: text

   Startpoint: pool_tready (input port clocked by clk)
   Endpoint: pool_tvalid$_SDFFE_PN0P_
    286.51  286.51   clock network delay (propagated)
     ...    323.67   data arrival time
    342.49  342.49   clock network delay (propagated)
            356.65   data required time
                     -32.99   slack (VIOLATED)

The stage's two hold repairs left it at -33.0 ps, and it has
not been traced further.
