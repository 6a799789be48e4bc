Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows DR-1 to
DR-15 come from that review, rows R2-1 to R2-6 from a second review of the
changed plan, rows R3-1 to R3-12 from a review of the changed floorplan
(the 418.296 x 216.00 um outline), given the requirements and the plan's
floorplan, memories, power and port budget sections, and rows R4-1 to R4-11
from a review of the widened top column (the 434.280 x 216.00 um outline),
given the requirements, the specification, the constraints and integration
chapters and the top's flow settings. The R3 review was made while the
partition's first placement on its outline ran, and the R4 review while the
top's first placement on its outline ran, each before any detailed route on
it. Each adopted fix is part of the chapter Specification. A test or
run marked planned has not been written or run yet. The bench results are
those of ``signoff run --only bench`` on the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - A bag's first sample misses and a later one hits. The hit adds to the
       sum left in the slot by an earlier bag, and the replay then overwrites
       the total (3.0 left over, samples 2.0 and 5.0, result 2.0 instead of
       7.0). A first sample dropped for a parity error does the same.
     - high
     - An open bit per bag slot in each partition, set by the first command
       applied there and cleared by the drain. No first flag on the bus.
     - ``test=parity`` (error on a first sample, slots that held a bag),
       ``test=smoke``, message model under ``make model``. All pass.
   * - DR-2
     - Tag valid and lock bits sit in SRAMs that reset leaves as they were.
       After power-up or a core reset, garbage or stale words hit, and old
       rows alias under the reset hash matrix.
     - high
     - Tag sweep after each release of ``rst_n`` and each hash apply, with
       ``idx_tready`` low. SRAM enables held low in shift.
     - ``test=core_reset``, ``test=rehash`` pass. ``make reset-sim`` (four-state
       Icarus run of the top RTL, a sample in the first ready cycle after each
       reset) passes. The run on the synthesized netlist fails on the
       pessimism of four-state simulation, see the chapter Testbench.
   * - DR-3
     - ``rst_n`` alone with 64 reads outstanding. A new miss reuses ARID 0 and
       takes the old burst's beats as its row. A reset between pooled beats
       leaves a fragment at the consumer.
     - high
     - ``rst_n`` is the reset of the core domain and of the other ends of its
       streams and read port. A stop bit and idle status let software quiesce
       the unit before resetting it alone.
     - ``test=core_reset`` (memory model and sink reset with it),
       ``test=stop``. Both pass.
   * - DR-4
     - A parity refetch for row X in way 1 returns after a fill of Y has taken
       way 1. Y's way then holds X's slice with good parity.
     - high
     - The way of a sample under refetch stays reserved until the refetch
       completes, and a reserved way is never a victim.
     - ``test=parity`` with misses to the same set during the refetch,
       message model. Both pass.
   * - DR-5
     - Three ways of a set locked and the fourth retired. The next miss to the
       set finds no victim, its bag never drains and the unit stalls.
     - high
     - A lock that would leave no replaceable way is refused. A set left
       without one by retirement is served in bypass from the fill buffer.
     - ``test=locks``, ``test=retire``, message model. All pass.
   * - DR-6
     - Three ways of a set locked, and misses A and B both need way 3. B's
       fill overwrites way 3 while A's merged replays are still queued, so
       they read B's row.
     - high
     - The victim is chosen and reserved when the read is issued and stays
       reserved until the last replay of its entry has been issued.
     - Message model (each application reads the row of its ID),
       ``test=locks`` with returns two cycles apart. Both pass.
   * - DR-7
     - The memory returns the first beat of 17 outstanding reads. The fill
       buffer fills with partial rows, ``mem_rready`` falls and no row can
       complete.
     - high
     - Every beat has a destination at issue, the fill buffer always drains,
       and beats go straight to the command bus when it has room.
     - ``test=interleave`` (first beat of each read first, distinct misses,
       also at 100% misses) passes with up to 52 reads outstanding.
       ``test=parity`` holds all 64 miss-queue entries in use. A case with
       64 reads outstanding at once has not been run.
   * - DR-8
     - Under a sustained stream a hit queues behind the lanes, and a full
       ingress queue adds about 1,000 cycles, so 16 cycles from acceptance
       cannot hold.
     - high
     - Latency counts from entry into the lookup pipeline, and the pipeline
       takes a sample only when its lane slot is free.
     - ``make latency`` over all 12 bench runs: worst hit 15 cycles with four
       lanes, limit 16. Passes.
   * - DR-9
     - A drain waited for room for four beats in the output FIFO, a 12-cycle
       round trip, so one-sample bags ran at 83 rows per 1,000 cycles.
     - medium
     - The chains stream through two-entry skid buffers. The drain credit of
       R2-1 is four whole vectors, sized to the round trip.
     - ``test=single`` (225 and 237 rows per 1,000 cycles for one-sample and
       two-sample bags), ``test=workload`` (246). Both pass.
   * - DR-10
     - Both chains had to reach all bits of the 512-bit output in the 12 um
       east strip, about 518 crossings against about 519 free tracks.
     - high
     - Dimensions are interleaved so the north row gives the low and the south
       row the high 256 bits of each beat, each on one half of the edge.
     - Run 40: the top's global route ends without overflow on every layer
       (M2 51%, M7 4.5% used), and its detailed route without violation.
       Run 44 on the 418.296 x 216.00 um outline: global route without
       overflow. ``make check-floorplan`` passes the pin sides on run 44's
       floorplan; run 40's failed the check's supply pin layer (M7 pins,
       since removed) and, later, its outline ratio.
   * - DR-11
     - With two lanes the last accumulator write landed in cycle 17, and the
       address bag x 4 + step ran into the next bag.
     - high
     - The command register drives the channel straight into the partition
       input register. Two lanes use one file each at bag x 4 + step / 2 with
       the write mask.
     - The partition's unit bench checks every register-file write against
       its planned cycle with four and two lanes, and passes. ``make latency``
       passes with four lanes (15 cycles). ``make bench-lanes2`` fails: the
       worst hit takes 23 cycles, and the sustained runs give 119 to 122 rows
       per 1,000 cycles, under the floor of 125. The design is built with four
       lanes, and the two-lane build is not offered.
   * - DR-12
     - The typical-only SRAM views took only the 10% derate, and all
       SRAM-launched paths missed the 5% aging (about 11 ps).
     - medium
     - The grade writes 1.15 late and 0.90 early on those views.
     - ``make check-grade`` passes on the partition and was seen to fail on
       a fragment with a derate removed. The full sign-off run of the routed
       partition (run 5 of the runs table) times the register-file and SRAM
       paths with these derates and passes setup and hold. The top is not
       routed yet.
   * - DR-13
     - The locked cell counts of 46,000 and 36,000 let the size check pass
       three times the estimates, which the floorplan could not hold.
     - medium
     - Not adopted. The count is a ceiling by rule, the floorplan check holds
       the partitions at 52%, and the plan is corrected at the first
       synthesis.
     - ``make check-floorplan`` holds the partition to 50% to 54%. The first
       synthesis gave 18,267 partition cells, within the estimate, and 88,333
       top cells, far over it. The top now synthesizes to about 51,000 cells,
       under the ceiling of 54,000 and still almost three times the estimate
       (see the chapter Specification, Sizes as synthesized).
   * - DR-14
     - At about 3 W/mm2 the top grid dropped 2.4% to 5% with bumps 50 um
       apart, over its share of 2%.
     - medium
     - Split changed to 0.75% per partition and 2.25% in the top. Bump sites
       at most 40 um apart per rail, feed spread over the pad width.
     - ``signoff run --only power,ir`` on the routed partition (run 5): 54.5 mW
       with the sustained workload, static drop 0.72% against 0.75%. Passes.
       At the top, ``signoff run`` on run 38 read 5.82% on VDD and 5.57% on
       VSS against 2.25%. Its solver draws each partition's 54.5 mW at the
       middles of the partition's M6 pin straps (runs/ebu_top_grid.rst); the
       M8 and M9 straps are now 0.96 um every 3.0 um. On run 40 (routed clean)
       sign-off read 2.97% and 2.53% at a partition's middle; sign-off 1.6d,
       run again on the same inputs, reads 2.62% and 2.38% at the top's tag
       SRAMs, so the row in ``signoff/pending`` is a plain open item, no longer
       a ``tool:`` row. The project's own check, ``make check-ir-ebu_top``,
       draws each partition's power at its V6 landings (it failed on run 38
       at 3.16% and 2.61%). It had left out the 2 mW that the limits add to
       each SRAM, the difference from sign-off at the tag SRAMs; with it, it
       reads 2.50% and 2.18% on run 63 (open), and M5 straps every 1.08 um
       over the SRAMs take it to 2.10% (runs/ebu_top_grid.rst).
   * - DR-15
     - Sign-off judges the 40 ps clock slew at the typical corner only, where
       38 ps becomes about 56 ps at the slow corner.
     - medium
     - The grade sets 40 ps on clock nets in the SDC at every corner.
     - ``make check-grade`` passes. Sign-off's clock slew item reads the
       register clock pins (26.5 ps at the typical corner on partition run
       69). ``make check-clock-slew-LEVEL`` reads every pin that a clock
       reaches at each corner: on partition run 69 it fails, with 16 tree
       pins over 40 ps at the slow corner, worst 45.4 ps (run 65, before
       the tree was built for the limit: 244, worst 78.3 ps; README, Known
       issues).
   * - R2-1
     - ``pool_tready`` stays low while bags keep completing. The chains fill,
       a later drain has no room in the partition, and its sums are lost
       after the slot is cleared.
     - high
     - A drain is issued only against a whole-vector credit in every
       partition (``DRAIN_CREDITS``), returned when ``ebu_out`` sends
       ``pool_tlast``.
     - ``test=backpressure``, message model. Both pass.
   * - R2-2
     - Sample A fails parity in one partition and waits for its refetch.
       Sample B of the same ID merges into that entry. With one mask per
       entry, B is applied in one partition only, or A twice in the others.
     - high
     - Each waiting sample carries a 4-bit partition mask beside the
       payload SRAM.
     - ``test=parity``, message model. Both pass.
   * - R2-3
     - A miss takes way 1 as its victim while a hit on way 1 has not reported
       yet. The hit then reports an error, and the refetch writes the old
       ID's slice into the way of the new row.
     - high
     - A way stays out of victim choice until every hit and replay issued to
       it has reported parity.
     - ``test=parity``, message model. Both pass.
   * - R2-4
     - A hash apply sweeps the tags while a fill is outstanding. The fill
       then installs its row at the set of the old matrix, where another ID
       maps under the new matrix and hits on the wrong row.
     - high
     - A hash apply stops lookups, finishes all misses, replays and reports,
       then loads H and sweeps.
     - ``test=rehash``, message model. Both pass.
   * - R2-5
     - A hit reports a parity error while all 64 miss-queue entries are in
       use. The sample has no entry to wait in for its refetch, so it is lost
       or the report path stalls.
     - high
     - Every issued hit or replay holds a miss-queue entry until its report
       returns, and a lookup waits when none can be reserved.
     - Message model passes. ``test=parity`` raises a replay's error with
       all 64 entries in use and hits waiting, and passes. A hit cannot see
       an injected error from the ports, because a fill is always read first
       by its own entry's replay.
   * - R2-6
     - Software sets ``CTRL.STOP`` in the middle of a bag. The bag never
       closes and ``STATUS.IDLE`` never comes, and a reset then loses the
       samples already sent.
     - medium
     - The stop sequence requires the index DMA to stop at a bag boundary
       (chapter Integration notes).
     - ``test=stop`` passes.
   * - R3-1
     - The partition's width was rounded down to the block grid: its core of 133.92 x 98.28 um gives 52.4% utilization, not 52%.
     - low
     - None. 52.4% is 52% at the requirement's precision and inside the floorplan check's 50% to 54%. The next grid step, 137.376 um, would bring the outline to 13,798 um2 against the 13,800 um2 goal. The derivation now says so.
     - ``make check-floorplan-ebu_partition`` on the new outline's placement (run 43): 52.4%, passes.
   * - R3-2
     - At bump sites 40 um apart the plan's estimate gave the top 1.5% to 3.2%, over its 2.25% share at the upper end, with the power of an 18,000-cell top.
     - medium
     - The estimate is replaced by runs. The spread feed over each 10 um pad is drawn in ``signoff/ebu_top.power.toml``.
     - Run 63: sign-off 1.6d 2.498% and 2.547% at the partitions' middles; own check, with the SRAMs' 2 mW, 2.50% and 2.18% at the tag SRAMs (open). Denser M5 over the SRAMs reads 2.10% on run 63's database and waits for the next layout.
   * - R3-3
     - The 54,000-cell ceiling leaves 3,372 cells over the frozen top, and channel repeaters alone may take 1,400 if placed cells count.
     - low
     - Sign-off's ceiling (``size_ratio`` times ``cells``) counts the synthesized netlist, 50,616 cells. Placed cells are not limited. The specification now says so.
     - Sign-off's design check (run 40): passes.
   * - R3-4
     - The die width's terms add to 418.296 um, not the 418.216 um first written.
     - low
     - Corrected to 418.296 um, 90,352 um2, 1.94 to 1. The floorplan script derives the width from the same terms.
     - Run 44's floorplan log: die 418.296 x 216.0 um.
   * - R3-5
     - The memory table's areas (365.5 um2 and so on) are Liberty areas, 2% to 14% under the LEF footprints that utilization counts.
     - low
     - The table's column is named as Liberty area; every floorplan derivation uses footprints.
     - None needed.
   * - R3-6
     - The command-bus derivation used 215 ps for 250 um at 0.9 ps/um, and the old outline's distances.
     - low
     - Restated: pins 51 to 233 um east of the column, 398 ps at 300 um against 650 ps.
     - Sign-off's timing of the routed top on the new outline.
   * - R3-7
     - The 10 fF output load was called one 60 um segment with the next input, while 60 um alone is 10.6 fF.
     - low
     - Restated as about 55 um of M6 with the next repeater's input. The load stays at 10 fF.
     - None needed.
   * - R3-8
     - On the drain chain the sender promises a minimum output delay of 0 ps while the receiver assumes 40 ps, so the budgets alone do not close the link's hold.
     - low
     - The link's hold is held by the top's timing with both partitions' Liberty views and by flat timing. The constraints chapter now says so. The budgets stay, since the partition would be rebuilt for them.
     - Sign-off's hold at the top, ``make flat-timing``.
   * - R3-9
     - 345 pins on every second M5 track take 33.12 um, and the partition's channel edge is as dense as the ``mem_`` edge that the text called the densest.
     - low
     - The span including the gaps around ``clk`` is 33.6 um, read from the floorplan. The text now calls the ``mem_`` edge the top's densest and gives both.
     - ``make check-floorplan`` (pins in the middle third).
   * - R3-10
     - The mirrored row keeps its M4 pins on the top's tracks only with the kit's M4 track offset of 0.012 um, not the technology LEF's 0.003 um.
     - low
     - Both levels take their tracks from the platform's ``make_tracks.tcl`` (offset 0.012 um), and the derivation states the offset and the south row's origin.
     - Sign-off's routing and LVS of the top, which find pins off their tracks.
   * - R3-11
     - The stated reason for 100.44 um of height did not decide it.
     - low
     - Restated: the height is chosen with the width for a core near 1.36 to 1, which brings the die to about 2:1.
     - None needed.
   * - R3-12
     - The power basis was the first estimate (37 mW a partition, 180 mW in all).
     - low
     - Replaced by sign-off's power figures: 54.5 mW a partition, 268.4 mW in all.
     - Sign-off's power check, partition run 42 and top run 40.
   * - R4-1
     - The wider column alone does not empty the column's middle: the spread after the first repair still stops at 0.52, at which the 120 um column's middle (run 57, 51.5%) did not route.
     - medium
     - The spread went to 0.47 (run 59). It moved the command bus's repeaters into the column and the global route overflowed in the central channel. Holding the channel's cells striped the column (run 60). The top is now placed without a spread.
     - Run 58 at 0.52: middle 50.1%, 21 bins over 60%. Run 59 at 0.47: 46.3% and 3 bins after placement, 50.5% after the tree stage, global route overflow 29,669. Trial without a spread: 56.8% after the tree stage, first global route without overflow. No detailed route yet.
   * - R4-2
     - The die is 93,805 um2 against the 90,500 um2 goal, 3.7% over.
     - medium
     - Kept, since the 120 um column did not route in runs 47, 51 and 57. The miss is listed in ``signoff/pending`` and the targets table. Fewer read ports in the miss queue would take the column back and are not done.
     - Sign-off's goals check (open).
   * - R4-3
     - The integration notes added the project's own drop check for the top to a partition figure from the earlier outline, 2.31% in all, while sign-off read 2.62% for the top alone (run 40), which with the partition's 0.545% is 3.17%.
     - medium
     - The table gives sign-off's figures where they exist and marks the total over 3%. The drop on the new die is measured on the routed top.
     - Not run: the top is not routed on the present die, so sign-off has not read its drop there.
   * - R4-4
     - A pad that covers 0.17 um of a 0.96 um strap still feeds it, which gives 240 feed points a rail where a centre-line rule gives 216.
     - low
     - Kept and stated in the integration notes: a strap is fed where any part of its width lies under the pad.
     - None needed.
   * - R4-5
     - The partition width row did not follow from its own numbers (135.05 um of core rounds to 136.944 um, and the next step after 136.08 um is 136.512 um).
     - low
     - Restated: beside the 120 um column the die-area goal allowed at most 136.43 um, and 136.08 um is the widest block-grid step below it.
     - None needed.
   * - R4-6
     - The floorplan text still called the column one of the same area, and quoted areas rounded from rounded edges.
     - low
     - Rewritten; areas from the exact edges (25,728, 29,146 and 25,039 um2).
     - None needed.
   * - R4-7
     - The documents named different runs as the failed routes of the 120 um column.
     - low
     - Runs 47, 51 and 57 on the 418.296 um outline everywhere.
     - None needed.
   * - R4-8
     - With 64 spread bins the bins grow with the die, to 6.8 x 3.3 um.
     - low
     - The settings give the bin size on this die. The count stays at 64, at which the trial and run 59 were judged.
     - None needed.
   * - R4-9
     - The as-built table gave the top's cells at RTL freeze, 50,628.
     - low
     - The table gives 50,714, the present synthesis.
     - None needed.
   * - R4-10
     - The ``mem_`` pins were placed 30.8 um east of the fill buffer in one chapter and 4 um in the other.
     - low
     - Restated: over 30.72 um from 4 um east of the fill buffer.
     - ``make check-floorplan``.
   * - R4-11
     - The die-area goal had no row among the targets and checks.
     - low
     - Row added, read by sign-off's goals check.
     - None needed.
