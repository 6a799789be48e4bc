Top power grid and the reserved M7 tracks
=========================================

The first top power grid stopped in ``pdngen``:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (109.1920, 90.0360) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 90.0360) - (431.0280, 106.9080) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The floorplan had already drawn the network-on-chip reservation, one M7
obstruction on every third track over the whole die (2,251 of them). With the
obstructions removed in a test session the same grid placed 300 M7 straps and
no channel remained; with them, ``pdngen`` placed none, so the M6 straps of the
top column and the channels had nothing above them.

Every M7 strap is one track wide (0.032 um), because the M7 width table allows
0.032 or 0.16 um and a 0.16 um strap would reach a reserved track. VDD and VSS
take the two free tracks of one group, and the pairs repeat every 2.88 um
(15 groups). The reservation is now drawn right after ``pdngen``, in the power
grid stage, and the floorplan check confirms on the database that every third
track is obstructed and that no supply shape lies on one.

Not checked yet: the V6 and V8 cut pitches (0.078 and 0.114 um) are taken from
the sign-off notes and are judged only by the DRC of a routed database.

Static drop and the M8 and M9 straps
------------------------------------

Sign-off's ir check read 5.82% on VDD and 5.57% on VSS on run 38 against the
specification's 2.25% for the top grid. To find where the drop is, the same
solver (OpenROAD's ``analyze_power_grid``) was run on run 38's final database
with sign-off's instance powers (its ``power/instances.tsv``), its feed points
and its sheet resistances, from a scratch script kept outside the repository,
with one layer group at a time made nearly lossless (resistance times 0.001).
Worst static drop on VDD:

.. code-block:: text

   run 38's database                       partitions at 54.5 mW each   partitions without power
   as sign-off reads it                      40.7 mV (5.82%)               17.6 mV (2.51%)
   M6 and its vias lossless                  11.6 mV
   M6 alone lossless                         12.4 mV
   M7 and V6, V7 lossless                    22.4 mV                        8.0 mV
   M8, M9, V8 lossless (V7 as well)          16.5 mV (11.2 mV)             10.8 mV
   M1, M2, V1 to V4 lossless (and M5)        39.8 mV (with M5)             10.6 mV

Two things follow. First, the solver draws a hardened block's current at the
middle of each of its supply pin shapes, which are tied together through the
instance; a partition's pins are 16 M6 straps per rail, each across the whole
149 um width, so all 54.5 mW of it runs along M6 to the straps' middles, and
M6 alone takes 28 mV of the 40.7. A partition draws its current through every
V6 landing of its straps; with the pins cut into 2.88 um pieces (one per M7
strap pair) in a run-time copy, the same database reads 20.7 mV. Second, even
without the partitions the top's own worst point, the tag SRAMs at x 122 um,
reads 2.5%, and most of it is in the single-track M7 straps (32 nm wide, 12.5
ohm per um) and in the way up from them to M8, which met each M7 strap only
every 10.8 um.

The 1.6 um M8 and M9 straps with 0.4 um between VDD and VSS also broke the
technology LEF's spacing table, which asks 1.0 um beside a strap of 1.0 um or
more over a parallel run of 1.8 um, and its maximum M8 width of 2.0 um leaves
no room to widen them. The grid now draws M8 and M9 straps 0.96 um wide, 0.5
um apart (the table's spacing for 0.5 to 1.0 um), a pair every 3.0 um
(``flow/pdn_ebu_top.tcl``, ``flow/settings/ebu_top.tcl``): about twice the
metal per rail, and an M8 strap of its rail within 1.5 um of every point of
an M7 strap. The feed points were generated again from the new grid (205 on
VDD and 220 on VSS, as each 10 um pad now covers three or four straps).

The new grid drawn by ``pdngen`` on run 38's routed database (which drew fewer
M9 straps there than on a fresh floorplan, for example VDD straps at x 8.8,
20.8 and 29.8 um below x = 30 um) read, with the same scratch script:

.. code-block:: text

   run 38 with the new M8 and M9                VDD                 VSS
   as sign-off reads it                     22.5 mV (3.22%)     18.2 mV (2.60%)
   partitions without power                 10.2 mV (1.46%)      9.4 mV (1.34%)
   partition pins cut into 2.88 um pieces   11.1 mV (1.59%)     10.3 mV (1.47%)
   M7 straps at half the pitch as well      19.6 mV (2.80%)

The M7 pitch stays as it is, since M7 carries the top's trunks and long
wires. Under sign-off's reading of the partitions' pins the top cannot reach
2.25% with M7 kept to single tracks; ``signoff/pending`` lists the item with a
``tool:`` reason, and ``tests/ir_spread.tcl`` (``make check-ir-ebu_top``)
stands in for it: it takes each partition's power off the partition and draws
it in equal parts at every V6 via array that joins one of the partition's M6
pins to a top M7 strap (816 per rail and partition), through a load cell made
for the run, with the top's own cells and SRAMs as they are, the feed points of
``signoff/ebu_top.power.toml`` and the sheet resistances of the platform's
``setRC.tcl``. On run 38 it fails, as it should on the old grid:

.. code-block:: text

   check_ir: FAIL VSS: worst static drop 18.25 mV (2.61% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (122.0110, 72.3360 um), limit 2.25%
   check_ir: FAIL VDD: worst static drop 22.10 mV (3.16% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (122.0110, 72.7200 um), limit 2.25%

The worst point is then the tag SRAMs, whose own supply pins (M4 stripes
across each macro) the solver also takes at their middles.

Run 40 is the first routed top with the new grid (``ebu_top_route.rst``).
Sign-off's ir check reads 2.97% on VDD and 2.53% on VSS, both at u_part2's
middle, against 5.82% and 5.57% in run 38; the stand-in passes:

.. code-block:: text

   check_ir: pass VDD: worst static drop 11.09 mV (1.58% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (122.0110, 72.7200 um), limit 2.25%
   check_ir: pass VSS: worst static drop 10.25 mV (1.46% of 0.70 V) at u_tag_pipe.g_way\[3\].u_tags.u_macro (122.0110, 121.0560 um), limit 2.25%

(``make check-ir-ebu_top CHECK_DB=build/r40/6_final.odb
IR_POWER_TSV=build/signoff/r40/power/instances.tsv``, with run 42's partition
power of 54.54 mW.) Its first two lines per partition count 816 landings per
rail, and 918 and 920 on VDD for the two northern partitions, whose bounding
boxes also hold a few V6 arrays of the top's own M6 straps along their edges;
those take a share of the partition's power that the partition does not draw
there, which the check does not correct. Sign-off's DRC and LVS found nothing
in the new M8 and M9 straps.

The stand-in now counts a V6 array as a landing only when it stands on one of
the partition's own M6 pin shapes, placed R0 or MX, and no longer when it only
lies inside the partition's bounding box. On run 40 every partition then has
816 landings per rail, and 2,356 VDD and 2,150 VSS arrays are the top's own.
The worst drop moves by 0.01 mV:

.. code-block:: text

   check_ir: V6 arrays off the partitions' pins (the top's own) VDD 2356, VSS 2150
   check_ir: u_part0 VDD 54.54 mW over 816 landings
   check_ir: pass VDD: worst static drop 11.10 mV (1.59% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (122.0110, 72.7200 um), limit 2.25%
   check_ir: pass VSS: worst static drop 10.25 mV (1.46% of 0.70 V) at u_tag_pipe.g_way\[3\].u_tags.u_macro (122.0110, 121.0560 um), limit 2.25%

With the partition's own 0.718% (sign-off on run 42) the two worst figures add
to 2.31% on VDD and 2.18% on VSS, against the 3% of the specification. The
sum bounds what a partition's cells see from the bump sites, since the top's
worst point lies at the tag SRAMs in the column and not at a partition. It
adds two separate solutions and is not one solved drop.

The SRAMs' power in the stand-in, on run 63
-------------------------------------------

Sign-off's ir check reads 2.498% on VDD and 2.547% on VSS on run 63, both at a
partition's middle, where its solver draws the partition's whole current: in
its ``ir/VDD.current.csv`` the 36 M6 segments that meet the middle points of
``u_part1``'s pins (x = 205.416 um) carry 77.5 mA, the partition's 54.28 mW at
0.7 V, and the current along each pin falls from 3.4 mA beside the middle to
under 0.1 mA 23 um away. At the tag SRAM ``u_tag_pipe.g_way[0]`` the same run
reads 16.9 mV (2.41%) on VDD, where the stand-in read 9.91 mV (1.42%).

That difference is the SRAMs' power. The limits add 2 mW to the Liberty power
of each SRAM (``macro_mw`` in the power table, the specification's 2 mW per
SRAM), and sign-off's solver drew 268 mW in all, while the stand-in took each
SRAM's power from the power report alone, 2.29 mW instead of 4.29 mW, and drew
252 mW. The stand-in now reads the limits' ``macro_mw`` for each macro and
adds it, and fails when the power table has a line that it cannot read or no
such entry (seen on a table that held only a ``workload`` line). On run 63:

.. code-block:: text

   check_ir: 5 instances of fakeram7_64x28, each given 2.00 mW more than its Liberty power
   check_ir: FAIL VDD: worst static drop 17.50 mV (2.50% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (128.0590, 83.5200 um), limit 2.25%
   check_ir: pass VSS: worst static drop 15.25 mV (2.18% of 0.70 V) at u_tag_pipe.g_way\[0\].u_tags.u_macro (128.0590, 83.1360 um), limit 2.25%

The cells beside that SRAM read 10 to 11 mV, so about 7 mV lies between the
grid and the SRAM's own pins: eight M4 stripes 14.4 um long, drawn at their
middles and reached by V4 only where a core M5 strap of the rail crosses, one
in 5.4 um. A grid of M5 straps over each SRAM, 0.12 um wide and 0.072 um apart
and joined to the SRAM's M4 pins and to the core's M6 straps, drawn with
``pdngen`` on run 63's final database (a diagnostic outside the repository,
the stand-in otherwise unchanged):

.. code-block:: text

   M5 straps over the SRAMs    VDD                  VSS
   none (run 63)               17.50 mV (2.50%)     15.25 mV (2.18%)
   a pair every 2.16 um        15.67 mV (2.24%)     13.51 mV (1.93%)
   a pair every 1.08 um        14.73 mV (2.10%)     12.56 mV (1.79%)

The denser grid goes into the top's next layout, since it needs the grid stage
and every stage after it. Sign-off's reading at the partitions' middles does
not depend on it.
