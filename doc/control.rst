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

Every piece of state that a lookup reads (tag words, reserved ways and the
miss-queue keys) is changed only by the lookup itself or in a cycle in which
no lookup is in its tag read or compare stage. These cycles are called quiet
cycles below. This one rule replaces the replay of a lookup that has passed
its tag read, so a lookup is never replayed and a hit never waits once it has
been taken.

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
     - take decision, miss-queue entry and payload word handed over, hash of
       the ID, all registered into L2
   * - 2
     - L2
     - tag SRAM read of all four ways, miss-queue CAM compare of the ID,
       reserved bits of the set and the bag's bus bit registered, payload
       word written
   * - 3
     - L3
     - tag compare and hit way. A hit is loaded into the command register. A
       miss appends to the matching entry or turns the handed-over entry into
       a new one, and its slot is given to a staged replay or a lone drain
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
two. Cycle 1 is the cycle after the head register is loaded. A sample that
arrives at an empty unit is therefore taken in the cycle after its handshake
unless a command slot or a resource is still busy, and a wait in the head
register adds to the latency seen at the ports (at most ``SLOT_CYCLES`` - 1
cycles for the slot).

Stage budgets
~~~~~~~~~~~~~

The longest paths are in L3 and in the quiet-cycle actions. The tag SRAMs
deliver 251 ps after the clock at the slow corner with the grade's derate,
which leaves about 940 ps.

.. list-table::
   :header-rows: 1

   * - path
     - logic
   * - L1 take
     - flop state, bag state mux (32 to 1), take AND, head register to hash XOR
       trees (5 levels) and L2 register
   * - L2 CAM
     - 32-bit compare with 64 keys, 64-input encode, register
   * - L3 hit
     - SRAM output, 26-bit compare, valid and reserved, 4-way OR, command
       register mux select, list append enables
   * - quiet action
     - registered candidate, 64-to-1 mux of the candidate's condition, one
       decoded flop write or one SRAM write
   * - fetch arrival
     - input register, 64-to-1 mux of the entry's destination, buffer
       address mux, SRAM input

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
     - staged replay, else pending lone drain, in the same cycle
     - unchanged

A slot reserved by a take therefore always holds its command, and a hit needs
no arbitration after L1. A miss frees its slot in L3. Because a replay is
staged ahead (payload read, partition mask and row known), it takes the freed
slot with the late hit signal as the only select.

Takes have priority over scheduled replays and lone drains, so that replays
use the slots freed by later misses. A staged replay that has waited
``REPLAY_PATIENCE`` cycles, or a pending drain that has waited
``DRAIN_PATIENCE`` cycles, blocks the next take and goes in the following
slot. The values are constants of ``ebu_dispatch``.

A drain rides on a row command when that command is the first of its bag on
the bus. ``ebu_dispatch`` keeps a bus bit per bag slot, set when a command of
the bag is loaded and cleared when the bag's drain is loaded.

Fill beats use the fill half of the command register. They are held back in
every cycle in which a row command may be loaded, which is known one cycle
ahead (a lookup in L2, or a replay scheduled for the next cycle), so a fill
beat never meets a row command in a partition. A lone drain does not hold
back fill beats.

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
not reserved. When a victim is chosen, its word is written with the new tag
and valid set, and its reserved bit is set in the same cycle. The row becomes
visible when the reserved bit is cleared, which is the install. No tag SRAM
write is needed at the install, and no lookup can see the new tag earlier.

Victim choice takes the first way, from the set's pointer on, that is neither
locked, retired, reserved nor named by a command in the report window. If
every way of the set is locked or retired, the entry is served in bypass. If
ways exist but none is free now, the entry waits and is tried again.

.. list-table::
   :header-rows: 1

   * - action
     - cycle
     - tag word
     - reserved
     - lock copy
   * - victim choice
     - quiet
     - new tag, valid
     - set
     -
   * - parity error on a hit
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
     - valid clear, lock set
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

A cycle is quiet when L2 and L3 are empty and no lock writes its tag word.
One action is done in a quiet cycle, chosen in the order: parity error, retirement,
release, victim choice. A lookup whose tag read is in cycle n reads every
action of a cycle before n, and no action can happen in cycle n or n + 1, so
its compare in L3 and its list append see one consistent state. Takes are
at least ``SLOT_CYCLES`` cycles apart, so at least two of every four cycles
are quiet under a stream of hits. A pending parity error blocks takes and
scheduled loads until it is done, which takes at most three cycles.

Miss queue
----------

The queue has 64 entries and 64 payload words. A take hands over one free
entry and one free word, and a lookup is not taken when either is missing.
The payload word holds the sample from its take until its last report has
returned. The entry is used as follows.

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
     - replays from the list. Released when the list is empty and no command
       of the entry is in the report window
   * - ``PAUSE``
     - yes
     - parity error seen, waiting until no command of the entry is in the
       report window

Each entry holds the ID (the CAM key), the set and way, a fill-buffer row
when it has one, the partitions and halves of its current read, the halves
held in its fill-buffer row, the retry count, the beat counters and the head
and tail of its list. The list's next pointers (6 bits) and the partition
masks (4 bits) of the 64 payload words are flops beside the payload SRAM,
which holds weight, bag and last. A next pointer in the SRAM would need a
read and a write of the old tail at each append.

A list takes one append (in L3 or in a parity action) and one removal at its
head (in the cycle after a replay is loaded) per cycle, and both may hit the
same list.

Replay staging
~~~~~~~~~~~~~~

One replay is staged at a time. A round-robin choice among ``LIVE`` entries
with a non-empty list names the entry, the payload SRAM is read in the next
cycle that has no L2 write, and the staged command (row, opcode, mask, bag,
weight) is then ready for ``ebu_dispatch``. A bypass replay first has its
beats sent from the entry's fill-buffer row with ``cmd_fill_bypass``, and
only when no bypass command is still in the report window. A bypass replay
whose mask needs a half that the row does not hold sends its entry back to
``READ`` for that half.

Reads and the fill buffer
-------------------------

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
     - 1 (3 when both halves failed)
     - 0 for partitions 0 and 2, 64 for 1 and 3
     - the entry's fill-buffer row, then copied to the failing partitions
   * - bypass, or missing half after retirement
     - 3 or 1
     - as above
     - the entry's fill-buffer row

The 64 x 256 fill buffer holds a 48-beat queue (addresses 0 to 47) and four
held rows (48 to 63). Every read has its destination when it is issued: a
reserved way, or a held row allocated before the read. ``mem_rready`` is
registered and stays high while the queue can take the beat in the input
register and one more, so the queue never overflows and always drains.

The buffer has one port. A returning beat for the bus goes straight into the
fill register when the fill half is free and no buffer read owns it, and into
the queue otherwise. A buffer read is started only in a cycle without a write
and only when the fill half is known to be free in the next cycle, so the
read data always has a place.

Parity injection is applied as a beat for the data SRAMs is loaded into the
fill register. When ``INJECT`` is armed and the beat is the first beat of the
chosen partition's slice (beat ``2 * (p % 2)`` with mask bit p set) and, with
``MATCH``, the read's ID equals ``INJECT_ID``, the beat carries
``cmd_fill_inject[p]``. Beats for the bypass buffer are never injected.

Report window
-------------

Each row command holds one of four window slots from its load until its
report has been handled. The slot number is the command's token. A slot
holds the command's entry, placeholder entry, payload word, set and way, bag
and mask.

A clean report frees the payload word, frees the placeholder entry of a hit
and counts the sample as done for its bag. A report with an error is held
until a quiet cycle and then handled as below. Only one error is pending at a
time, and the next report cannot come before it is done.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - hit, first error on its way
     - the placeholder becomes an entry in ``PAUSE`` for the failing
       partitions, with the sample in its list and the way reserved. Every
       other hit in the window on the same way is pointed at this entry
   * - hit pointed at an entry, or replay
     - the sample is appended to the entry's list with the failing partitions
       as its mask. An entry in ``LIVE`` goes to ``PAUSE``
   * - bypass replay
     - appended again, no refetch

An entry in ``PAUSE`` waits until none of its commands is in the window, so
that every error of the round has been collected. It then refetches the
failing partitions' halves into a fill-buffer row, copies them into the data
SRAMs and goes back to ``LIVE``. An error of a replay issued after a refetch
counts as a failed retry (once per round). When the count has reached
``RETRY_LIMIT``, the row is retired instead, ``event_retired`` is raised, and
the entry continues in bypass from the beats already in its row. A
``RETRY_LIMIT`` of 0 retires at the first error.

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
starts with ``DRAIN_CREDITS`` and gets one back with ``credit_return``. The
take of a sample whose bag slot is closed waits until the drain is loaded.

Lock commands
-------------

A lock request waits until the samples held in ``ebu_ingress`` at the time of
the request have been taken, and then enters the pipeline in place of a
sample. In L3 a resident row (hit) gets result 0, a row that is not resident
or is reserved gets result 1, and a lock of a way whose three partners are
locked or retired gets result 2. The tag word and the lock copy are written
in the next cycle, with ``lock_done``.

Reset, sweep, hash apply and stop
---------------------------------

After reset the tag SRAMs are swept in 64 cycles, one address of all four a
cycle, with ``idx_tready``, ``mem_arvalid`` and ``mem_rready`` low and
``core_ready`` low. The sweep starts in the first cycle after the
synchronized reset is released.

``hash_apply`` stops takes and holds ``idx_tready`` low. When the pipeline,
the miss queue and the report window are empty, the staged matrix is loaded
and the tags are swept. ``hash_applied`` is pulsed at the end of the sweep.
Bags stay open, and drains go on during the apply.

``stop`` holds ``idx_tready`` low. ``status_idle`` is high when no sample is
held in ``ebu_ingress``, the pipeline, the miss queue or the report window,
no read or fill beat is outstanding, no bag is open and every credit is back.

Rules at shared resources
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - rule
   * - tag SRAM port
     - L2 read, actions, lock write, sweep
     - writes only in quiet cycles, the sweep only with nothing in flight
   * - reserved and lock bits, CAM keys
     - lookups, actions
     - changed in quiet cycles, except the lookup's own allocation in L3
   * - payload SRAM port
     - L2 write, replay staging read
     - the L2 write goes first
   * - command register
     - hit, replay, lone drain, piggybacked drain
     - slot reservation and ``gap``. A hit owns its reserved slot
   * - fill half of the command bus
     - new-miss beats, queue reads, held-row copies and bypass beats
     - never in a cycle that may load a row command
   * - fill buffer port
     - beat write, queue read, held-row read
     - writes first, a read only when the fill half is free next cycle
   * - partition bypass buffer
     - bypass beats, bypass replays
     - one bypass replay in flight, next beats only after its report
   * - way chosen as victim
     - hits in the report window, parity refetch
     - excluded while a window command names it or while reserved
