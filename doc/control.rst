Control
=======

The control units of ``ebu_top`` turn the sample stream into row commands on
the command bus. ``ebu_tag_pipe`` hashes each sample and looks it up in the
four tag SRAMs. ``ebu_miss_queue`` keeps one entry per row in flight, the
samples waiting for it and the state of its read. ``ebu_fetch`` is the AXI4
read master and owns the fill buffer and the fill half of the command bus.
``ebu_dispatch`` decides in each cycle what enters the lookup pipeline and
what goes into the command register, keeps the parity report window, and
tracks bags, drains and credits. The partitions apply the commands in bus
order.

Every piece of state that a lookup reads (tag words, reserved bits and the
miss-queue keys) is changed only by the lookup itself or in a quiet cycle, a
cycle in which no lookup is in its tag read (L2) or compare (L3) and no lock
writes its tag word. A lookup therefore never sees an update between its read
and its compare, so no lookup is replayed and a hit never waits once it has
been taken. The install, which the plan allows to block and replay a lookup,
waits instead for a quiet cycle.

Lookup pipeline
---------------

Cycle numbers are those of the specification, with cycle 0 the stream
handshake or the queue read. The head register of ``ebu_ingress`` holds the
sample in cycle 1, and ``head_take`` is asserted in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 1
     - L1
     - take decision, free miss-queue entry and payload word handed over,
       hash of the ID, all registered into L2
   * - 2
     - L2
     - tag SRAM read of all four ways, miss-queue CAM compare of the ID,
       reserved bits of the set and the bag's bus bit registered, payload
       word written
   * - 3
     - L3
     - tag compare and hit way. A hit is loaded into the command register. A
       miss appends to the matching entry or turns the handed-over entry into
       a new one, and its slot goes to a staged replay or a pending drain
   * - 4
     - bus
     - ``cmd_`` ports driven from the command register, partition input
       register
   * - 7
     - report
     - ``sts_`` from the partitions, registered
   * - 8
     - window
     - report matched to its window slot by ``sts_token``

No register stage was added to the planned hit path. The last accumulator
write lands in cycle 12 with four lanes and in cycle 16 with two, so the
16-cycle budget keeps its four cycles of margin with four lanes and none with
two. Counted from the port, a sample that arrives at an empty unit waits in
the head register while a command slot or a miss-queue entry is still busy.
The slot adds at most ``SLOT_CYCLES`` - 1 cycles, which the four-lane margin
covers and the two-lane build does not.

Command slots
-------------

A row command may follow the previous one after ``SLOT_CYCLES`` cycles. A lone
drain takes a slot too, because it uses the accumulator read port in every
step. ``ebu_dispatch`` keeps a down-counter ``gap``, the number of cycles
until the next command may be loaded.

.. list-table::
   :header-rows: 1

   * - event in cycle x
     - allowed when
     - command register load
     - ``gap`` in cycle x + 1
   * - take of a sample or a lock
     - ``gap`` <= 2
     - cycle x + 2 (L3)
     - ``SLOT_CYCLES`` + 1
   * - replay or lone drain scheduled
     - ``gap`` <= 1
     - cycle x + 1
     - ``SLOT_CYCLES``
   * - miss or lock in L3
     - always
     - staged replay, else a pending lone drain, in the same cycle
     - 0 when the slot stays empty, else unchanged

A slot reserved by a take always holds its command, and a hit needs no
arbitration after L1. A miss frees its slot in L3, and because a replay is
staged ahead (payload read, mask and row known), it takes the freed slot with
the late hit signal as its only select. A slot that stays empty lets the next
command follow at once, since the previous load was at least ``SLOT_CYCLES``
cycles earlier. A sample whose ID matched a miss-queue key in L2 cannot hit,
so when nothing is staged the next take may go in its L3 cycle.

Takes have priority over scheduled replays and lone drains, so that replays
use the slots freed by later misses. A staged replay that has waited 64 cycles
(``REPLAY_PATIENCE``), or a pending drain that has waited 250 cycles
(``DRAIN_PATIENCE``), holds back the next take and goes in the following slot.
A drain rides on a row command when that command is the first of its bag on
the bus. ``ebu_dispatch`` keeps a bus bit per bag slot, set by each row
command of the bag and cleared by its drain.

Fill beats use the fill half of the command register. They are held back in
every cycle that may load a row command, which is known one cycle ahead (a
lookup in L2, or a replay scheduled for the next cycle), so a fill beat never
meets a row command in a partition. A lone drain does not hold back fill
beats.

Tag state
---------

.. list-table::
   :header-rows: 1

   * - state
     - size
     - meaning
   * - tag word
     - 4 SRAMs of 64 x 28
     - [25:0] tag, [26] valid, [27] lock. Valid clear with lock set is a
       retired row
   * - reserved
     - 256 flops
     - the way belongs to a miss-queue entry and matches no lookup
   * - lock copy
     - 256 flops
     - lock bit of every way, for victim choice without a tag read
   * - replacement pointer
     - 64 x 2 flops
     - first way to try in the set's next victim choice

A lookup hits a way when the word is valid, the tag matches and the way is
not reserved. The victim's word is written with the new tag and valid set in
the cycle it is chosen, and its reserved bit is set in the next cycle and
forwarded to the lookup's tag read and to the victim query until then, so the
way matches no lookup from then on. The row becomes visible when the entry
releases the reserved bit, which is the install. A way reserved for a parity
refetch keeps its word and is hidden by its reserved bit alone.

Victim choice takes the first way, from the set's pointer on, that is neither
locked, retired, reserved nor named by a row command in the report window. If
every way of the set is locked or retired, the entry is served in bypass. If
ways exist but none is free now, the entry waits and is tried again.

.. list-table::
   :header-rows: 1

   * - action
     - cycle
     - tag word
     - reserved
     - lock copy
   * - victim choice, with its read issued
     - quiet, read port free
     - new tag, valid
     - set
     -
   * - first parity error on a hit's way
     - quiet
     -
     - set
     -
   * - release of the entry (install)
     - quiet
     -
     - cleared
     -
   * - retirement
     - quiet
     - lock set, valid clear
     - cleared
     - set
   * - lock or unlock
     - cycle after the lock's L3, which is quiet
     - lock bit, valid
     -
     - lock bit
   * - sweep
     - 64 cycles, nothing in flight
     - zero
     - all clear
     - all clear

Quiet cycles
~~~~~~~~~~~~

A quiet cycle holds a parity error's action, or else a retirement, or else a
release and a victim choice, which may share the cycle. A retirement or a
release comes from one held candidate, the lowest entry that wants either. A
lookup whose tag read is in cycle n sees every action of a cycle before n, and
no action can happen in cycle n or n + 1. Its list append is in cycle n + 2,
in which no parity action and no release of that entry happen, so its
compare and its append see one consistent state. The tag, reserved, lock and
pointer bits that an action changes are written in the cycle after it and
forwarded until then. Under a stream of hits at least two of every four
cycles are quiet. A pending parity error holds back takes and scheduled loads
until it is done, which takes at most four cycles, before the next report can
arrive.

Miss queue
----------

The queue has 64 entries and 64 payload words. A take hands over one free
entry and one free word, and a lookup is not taken when either is missing.
The payload word holds the sample from its take until its last report has
returned.

.. list-table::
   :header-rows: 1

   * - outcome in L3
     - entry handed over
     - payload word
   * - hit
     - held (``HOLD``) until the hit's report, the parity refetch entry on an
       error
     - held until the report
   * - miss, key found
     - returned at once
     - appended to the found entry's list
   * - miss, key not found
     - new entry, key = ID
     - first in its list

.. list-table::
   :header-rows: 1

   * - state
     - key in the CAM
     - meaning
   * - ``FREE``
     - no
     -
   * - ``TAKEN``
     - no
     - handed to a lookup in L1 to L3
   * - ``HOLD``
     - no
     - placeholder for an issued hit
   * - ``PLACE``
     - yes
     - needs a victim way, or a fill-buffer row
   * - ``READ``
     - yes
     - read to be issued
   * - ``FILL``
     - yes
     - beats outstanding
   * - ``SEND``
     - yes
     - refetched beats held, to be copied into the data SRAMs
   * - ``LIVE``
     - yes
     - replays from the list. Released when the list is empty, nothing of it
       is staged and none of its commands is in the report window
   * - ``PAUSE``
     - yes
     - parity error seen, waiting until none of its commands is in the
       report window

Each entry holds the ID (the CAM key), the set and way, a fill-buffer row
when it has one, the partitions of its current read, the count of beats
arrived and of beats sent to the bus, and the head and tail of its list. Only
a bypass entry keeps the halves that its fill-buffer row holds, and every
other entry takes them from its partition mask. The keys and sets are written
in L2 under one clock gate per entry, and the way, mask and flags of an entry
form one group with one enable. The list's next pointers (6 bits), the
partition masks (4 bits) and the failed retries (4 bits) of the 64 payload
words are flops beside the payload SRAM, which holds weight and bag. A word's
mask and failure count are set in the sample's L3 (all partitions, no
failures) or by a parity action, which never share a cycle. A next pointer in the SRAM would need a read and
a write of the old tail at each append. A list takes one append (in the
cycle after L3 or in a parity action) and one removal at its head (in the cycle after a replay is
loaded) per cycle, and both may hit the same list.

An entry keeps its way reserved until its last report has returned, and is
released with the reservation in one quiet cycle. New samples of the ID
merge into the entry until then, so no lookup can hit a way whose last
replay may still fail, and a parity error always finds the entry that owns
the way.

Reads
~~~~~

One candidate is taken in turn among the entries that need a read, chosen a
cycle ahead and checked again before use. A new miss gets its victim in the
cycle in which its read is issued, which must be quiet, follow a cycle
without a tag action and find the read request register free. The request
register loads the read address register a cycle later. A candidate that finds no free way
steps aside for the next one.

.. list-table::
   :header-rows: 1

   * - read
     - ``mem_arlen``
     - offset
     - beats go to
   * - new miss
     - 3
     - 0
     - the command bus, through the beat queue when the bus is busy
   * - parity refetch
     - 1, or 3 when both halves failed
     - 0 for partitions 0 and 2, 64 for 1 and 3
     - the entry's fill-buffer row, then copied to the failing partitions
   * - bypass, or a missing half after retirement
     - 3 or 1
     - as above
     - the entry's fill-buffer row

Replay staging
~~~~~~~~~~~~~~

Two replays of different entries are staged at a time, and the front one is
offered to ``ebu_dispatch``. A round-robin choice among ``LIVE`` entries with
a waiting sample names the entry, the payload SRAM is read in the next cycle
without an L2 write, and the staged command (row, opcode, mask, bag, weight)
is then ready. A bypass replay first has its beats sent from the entry's
fill-buffer row with ``cmd_fill_bypass``, and only from the front slot and
only when no bypass command is in the report window. A bypass replay whose
mask needs a half that the row does not hold sends its entry back to ``READ``
for that half.

Fill buffer
-----------

The 64 x 256 fill buffer holds a 48-beat queue (addresses 0 to 47) and four
held rows (48 to 63). Every read has its destination when it is issued: a
reserved way, or a held row allocated before the read. ``mem_rready`` is
registered and stays high while the queue can take the beat in the input
register and one more, so the queue never overflows and always drains.

The buffer has one port. A returning beat for the bus goes straight into the
fill register when the fill half is free and no buffer read owns it, and into
the queue otherwise. A buffer read is started only in a cycle without a write
and only when the fill half is known to be free in the next cycle, so the read
data always has a place. Held rows are copied or sent one at a time, with
bypass beats ahead of queue reads.

Parity injection is applied as a beat for the data SRAMs is loaded into the
fill register. When ``INJECT`` is armed, the beat is the first beat of the
chosen partition's slice (beat ``2 * (p % 2)`` with mask bit p set) and, with
``MATCH``, the read's ID equalled ``INJECT_ID`` when the read was issued
(the comparison is made then), the beat carries
``cmd_fill_inject[p]``. Beats for the bypass buffers are never injected.

Report window
-------------

Each row command holds one of four window slots from its load until its
report has been handled. The slot number is the command's token. A slot
holds the command's entry, placeholder entry, payload word, set and way, bag
and whether it is a hit or a bypass apply.

A clean report frees the payload word, frees the placeholder entry of a hit
and counts the sample as done for its bag. A report with an error is held
until a quiet cycle and then handled as below. Only one error is pending at a
time, and the next report cannot arrive before it is done.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - hit, first error on its way
     - the placeholder becomes an entry in ``PAUSE`` for the failing
       partitions, with the sample in its list and the way reserved. Every
       other hit in the window on the same way reports to this entry from then
       on
   * - hit pointed at an entry, or replay
     - the sample is appended to the entry's list with the failing partitions
       as its mask, and an entry in ``LIVE`` goes to ``PAUSE``
   * - bypass apply
     - appended again, no refetch

An entry in ``PAUSE`` waits until none of its commands is in the window, so
that every error of the round is collected and one read serves them. It then
refetches the failing partitions' halves into a fill-buffer row, copies them
into the data SRAMs and goes back to ``LIVE``. The failed retries are counted
per sample, and the first error of a sample is not a retry. When a sample
that has failed ``RETRY_LIMIT`` retries fails again, the row is retired,
``event_retired`` is raised, and the entry continues in bypass from the beats
already in its row, reading any half that a waiting sample needs and the row
lacks.

Bags and drains
---------------

.. list-table::
   :header-rows: 1

   * - per bag slot
     - set
     - cleared
   * - open
     - take of the bag's first sample
     - drain loaded
   * - closed
     - take of the sample with ``idx_tlast``
     - drain loaded
   * - count (7 bits)
     - +1 at each take
     - -1 at each clean report
   * - bus bit
     - a row command of the bag loaded
     - drain loaded

A bag is complete when it is closed and its count is zero. It is then pushed
into a 32-entry drain queue, so vectors leave in the order of completion. The
head of the drain queue is drained when a credit is left. ``ebu_dispatch``
starts with ``DRAIN_CREDITS`` credits and gets one back with
``credit_return``, which is registered once more on its way back from the
east strip, about 400 um away. The take of a sample whose bag slot is closed waits until
the drain is loaded.

Lock commands
-------------

A lock request waits until the samples held in ``ebu_ingress`` at the time of
the request have been taken, and then enters the pipeline in place of a
sample. In L3 a resident row gets result 0, a row that is not resident or is
reserved gets result 1, and a lock of a way whose three partners are locked
or retired gets result 2. The tag word and the lock copy are written in the
next cycle, with ``lock_done``.

Reset, sweep, hash apply and stop
---------------------------------

After reset the tag SRAMs are swept in 64 cycles, one address of all four a
cycle, with ``idx_tready``, ``mem_arvalid`` and ``mem_rready`` low and
``core_ready`` low. The core reset reaches every flop of the top and of the
partitions through the synchronizer and two registered stages, one copy of
the reset a unit in the first stage and one a group of about eight miss-queue
entries in the second, so that every unit leaves reset in the same cycle. The
sweep starts in the first cycle after the last stage releases, and
``idx_tready`` is high 70 cycles after the release of ``rst_n`` in the
integration test.

``hash_apply`` stops takes and holds ``idx_tready`` low. When the pipeline,
the miss queue and the report window are empty, the staged matrix is loaded
and the tags are swept. ``hash_applied`` is pulsed at the end of the sweep.
Bags stay open, and drains go on during the apply.

``stop`` holds ``idx_tready`` low. ``status_idle`` is high when no sample is
held in ``ebu_ingress``, the pipeline, the miss queue or the report window,
no read or fill beat is outstanding, no bag is open, no lock is pending, no
apply or sweep is in progress and every credit is back.

Rules at shared resources
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - rule
   * - tag SRAM port
     - L2 read, victim and retirement writes, lock write, sweep
     - writes only in quiet cycles, the sweep only with nothing in flight
   * - reserved and lock bits, CAM keys
     - lookups, actions
     - decided in quiet cycles and written in the next cycle with a forward,
       except the lookup's own allocation in L3
   * - payload SRAM port
     - L2 write, replay staging read
     - the L2 write goes first
   * - command register
     - hit, replay, lone drain, drain riding on a row command
     - slot reservation and ``gap``. A hit owns its reserved slot
   * - fill half of the command bus
     - new-miss beats, queue reads, held-row copies and bypass beats
     - never in a cycle that may load a row command
   * - fill buffer port
     - beat write, queue read, held-row read
     - writes first, a read only when the fill half is free next cycle
   * - partition bypass buffer
     - bypass beats, bypass applies
     - beats only from the front staging slot and with no bypass apply in
       the window
   * - way chosen as victim
     - hits in the report window, parity refetch
     - excluded while a window command names it or while reserved
   * - read address register
     - reads of new misses, refetches, bypass rows
     - one candidate at a time, in turn

Verification
------------

``tests/control/run.sh`` builds ``ebu_top`` with all units, lints the control
units with ``verilator --lint-only -Wall``, parses the top with Yosys
``read_slang``, runs the Verilator integration tests of
``tests/control/tb_control.sv``. The four-state reset test under Icarus is
``tests/reset/run.sh`` (``make reset-sim``). The integration bench drives the index stream, an AXI4
memory with random latency and interleaving, and the AHB-Lite port, and
checks every pooled vector bit for bit. Row values are small nonzero integers
and weights are powers of two, so every sum is exact in any order. Monitors
check that a hit is loaded exactly two cycles after its take, that each
applied command writes its last sum 4 + ``SLOT_CYCLES`` cycles after the bus,
that no fill beat meets a row command, that no ARID is reused while
outstanding and that window slots are free when loaded.

.. list-table::
   :header-rows: 1

   * - test
     - what it drives
   * - ``basic``
     - random bags of 1 to 12 samples, 60% from a hot set
   * - ``workload``
     - the specification's sustained workload (bags of 32 to 64, 8 open,
       80% hot IDs, memory latency 100 to 130), ``rows_per_kcycle``
   * - ``single``
     - bags of one and then two samples, ``rows_per_kcycle``
   * - ``misses``
     - new IDs only, first beat of every read returned first, 70% ``arready``
   * - ``stall``
     - memory returns 30% of cycles, pooled stream accepts 20% of cycles
   * - ``parity_once``
     - ``INJECT.ONCE`` on the first, missing sample of a bag after slots
       held sums, then eight injections each followed by hits
   * - ``parity_hit``
     - a stored slice corrupted under a resident row, several hits on it in
       the window
   * - ``window``
     - three ways locked, the fourth's slice bad, a miss to the set taken just
       before the hits, 24 rounds
   * - ``retire``
     - ``INJECT.ALWAYS`` on one ID until the row retires, later samples in
       bypass, ``cfg_irq``
   * - ``locks``
     - lock results 0, 1 and 2, a set left with no replaceable way served in
       bypass, unlock
   * - ``hash``
     - a new hash matrix applied in mid-traffic with bags open
   * - ``stop``
     - ``CTRL.STOP`` at a bag boundary, ``STATUS.IDLE``, no sample accepted
   * - ``reset``
     - ``rst_n`` in mid-traffic with memory and stream reset with it

Results
~~~~~~~

Every test above passes with four lanes at seeds 1 to 4 and with two lanes
at seed 1. The figures are from these runs. The project's own bench
(``signoff run signoff/ebu_top.toml --only bench``) passes all 16 of its items
on the same RTL and reports 246 rows per 1,000 cycles for the sustained
workload.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - two lanes
   * - worst hit latency, cycle 0 to the last write
     - 12
     - 16
   * - ``workload`` rows per 1,000 cycles (goal 240, floor 125)
     - 240 to 243
     - 122
   * - ``single``, bags of one and of two
     - 198, 200
     - 119, 119
   * - ``misses``, new IDs only
     - 192
     - 116
   * - peak reads outstanding in ``misses``
     - 55
     - 42

With two lanes the sustained runs stay a few rows under the floor of 125,
which is also the ceiling. Slots left empty by misses that find no staged
replay make up most of the difference.

Each check was seen to fail on a changed copy of the RTL: a drain riding on
a command that is not the first of its bag (partition assertion), the error
mask not kept for a re-appended sample (three parity tests), victim choice
among reserved ways (``basic``), injection turned off (``parity_once``,
``retire``), victim choice ignoring the report window (``window``), the
window not pointed at a converted entry (``parity_hit``), actions allowed
while a lookup is in L2 (partition spacing assertion), drains without
credits (drain buffer assertion) and a core register left without reset
(four-state test). An entry released before its replays have reported was not
caught by any test, because a released entry is seldom handed out again
before the late error returns.

The top is synthesized by the flow (``make ebu_top-synth``) with clock gates
on every register group of eight bits or more that loads under one enable,
and with ABC mapping at 1.25 ns without its buffering step, since placement
buffers for the real wires.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ebu_top`` cells
     - of which clock gates
   * - first synthesis (flow of the time, with ABC buffering)
     - 88,333
     -
   * - miss queue restructured (flow of the time)
     - 76,856
     - 64
   * - one-hot reads and shared decoders, with ABC buffering
     - 65,361
     - 64
   * - the same, present synthesis
     - 55,414
     - 137
   * - one enable a field group, shared candidate, derived halves
     - 50,163
     - 393
   * - reset fan-out, choices a cycle ahead, delayed tag-bit writes
     - 51,083
     - 396

The last row is the present RTL. The miss queue alone comes to about 29,200
cells, of which about 6,060 are flops, and its CAM compare and per-entry
state are most of the rest. The sign-off ceiling is 1.5 times the
specification's 36,000, that is 54,000 cells.
