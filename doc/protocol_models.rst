Protocol models
===============

The cache, miss, fill, parity-retry and drain protocol of ``ebu_tag_pipe``,
``ebu_miss_queue`` and ``ebu_dispatch`` is checked by two Murphi models in
``model/protocol/``. The message model (``ebu_message.m``) treats each step
of the protocol as one atomic message between the units. The pipeline model
(``ebu_pipeline.m``) steps the tag pipeline and the miss-queue CAM one
``clk`` cycle at a time. Both are small on purpose: one set, and just enough
IDs, ways and entries for requests to collide.

``make model`` translates each model with rumur (the pipeline model once for
each value of ``LANES``), compiles the checker with
``cc -std=c11 -O2 -mcx16`` and runs it on two threads with a limit of
300 s. A model that finds an error, or does not finish in time, fails the
target, and a missing ``rumur`` or ``cc`` fails it before anything runs. The
target is not part of CI. ``make model-broken`` runs the same checkers on
copies of the models with one rule broken on purpose, and fails if any copy
passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (2 threads)
     - result
   * - ``ebu_message``
     - 6,505,179
     - 23,408,078
     - 139 s
     - no error
   * - ``ebu_pipeline`` (four lanes, ``SLOT_CYCLES`` = 4)
     - 1,795,439
     - 6,875,794
     - 91 s
     - no error
   * - ``ebu_pipeline_lanes2`` (two lanes, ``SLOT_CYCLES`` = 8)
     - 1,178,326
     - 4,696,562
     - 57 s
     - no error

Both models bound a run (four samples, a few lock commands, faults and hash
applies) and start again from reset when a run has finished. Rumur's
default deadlock check then flags any state from which the unit cannot make
progress, because every other state has a successor that differs from it.

Message model
-------------

Samples enter the lookup one at a time. A hit takes a miss-queue entry and
goes onto the command bus. A miss merges into the entry of its ID or takes
a new entry. A victim way is chosen and reserved when the read is issued.
Read data returns in half rows (the two beats that one partition writes),
in any order between reads and in address order within one, and is written
through the command bus. The install follows the last write, and the
replays leave in list order. The partitions take commands from the bus in
step, in order, and each reports a parity error for its own slice. A report
either finishes the sample or sends it back to a miss entry for a refetch of
the failing half row, a retry, and after ``RETRY_LIMIT`` failed retries the
retirement of the way and an apply from the fetched beats. A set whose ways
are all locked or retired is served in bypass. A bag slot opens with its
first apply in each partition, drains when complete against a whole-vector
credit, and leaves as the beats of partition 0 and then partition 1. Lock
and unlock commands act on resident rows, and a hash apply stops lookups,
waits for the miss queue and the report window to empty, and sweeps the
tags.

.. list-table::
   :header-rows: 1

   * - item
     - in the model
     - in the design
   * - sets, ways
     - 1, 2
     - 64, 4
   * - IDs (all in the one set)
     - 3
     - 2^32
   * - miss-queue entries
     - 2
     - 64
   * - samples in flight, samples in a run
     - 3, 4
     - 256 queued and 64 entries, unbounded
   * - bag slots, samples in a bag
     - 2 (stale sums at start), 1 or 2
     - 32, any
   * - partitions
     - 0 and 1 (the north chain)
     - 4
   * - commands on the bus and awaiting report
     - 3
     - set by ``STS_LATENCY`` and ``SLOT_CYCLES``
   * - drain credits
     - 1 vector (2 beats a partition)
     - ``DRAIN_CREDITS`` = 4
   * - ``RETRY_LIMIT``
     - 1
     - 2 after reset
   * - parity faults, lock commands, hash applies in a run
     - 2 (partition 0), 2, 1
     - any

Pipeline model
--------------

One rule is one ``clk`` cycle. The rule's parameters choose what happens at
the ports in that cycle: a sample or a lock command at the ingress, the
return of one outstanding read, and whether the data read of the command
two cycles after dispatch fails parity. A further parameter names the way
taken when both ways qualify as a victim, so any replacement policy is
covered.

.. list-table::
   :header-rows: 1

   * - cycle
     - lookup
     - command
   * - 0
     - ingress handshake, sample registered
     -
   * - 1
     - hash
     -
   * - 2
     - tag SRAM read (all ways of the set)
     -
   * - 3
     - compare with the reservation table, CAM lookup, victim choice,
       dispatch
     - in the command register
   * - 4
     -
     - on ``cmd_``
   * - 5
     -
     - data SRAM read and parity
   * - 7
     -
     - report on ``sts_``
   * - 8
     -
     - report acted on by the top

The tables in the model are the four tag words of the set (valid, lock,
tag), the reservation table (owning entry per way), the miss-queue entries
(state, ID, way, fill state, lock bits last read, waiting list), the window
of dispatched commands up to their report, and the data slices. A row
command claims its lane slot. A sample enters only when no lookup is in the
pipeline and its compare three cycles later falls at least ``SLOT_CYCLES``
cycles after the last command, and a replay leaves only when no lookup is in
the pipeline and ``SLOT_CYCLES`` cycles have passed. Hence at most one lookup
is in the pipeline at a time. With four lanes and the report acted on at
cycle 8, two commands await their reports at once. With two lanes the report
of a command is back before the next one leaves.

.. list-table::
   :header-rows: 1

   * - item
     - in the model
   * - sets, ways, IDs
     - 1, 2, 3
   * - miss-queue entries
     - 3
   * - samples in a run, bag slots
     - 4, 2
   * - partitions
     - 1
   * - ``SLOT_CYCLES``
     - 4 (four lanes) and 8 (two lanes)
   * - parity faults, lock commands in a run
     - 1, 1

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - every sample is applied exactly once in every partition
     - assertion at each apply, count in each bag slot at drain
     - assertion at each apply
   * - every apply reads its own ID's row
     - assertion against the slice contents
     - assertion against the slice contents
   * - no set holds a tag twice
     - invariant, assertion at install
     - invariant over unreserved ways, assertion at install
   * - a locked row is never evicted
     - invariant on the row that software locked
     - invariant, assertion at victim choice
   * - a valid way holds its own row in every partition
     - invariant
     -
   * - a bag drains only when complete
     - assertion at drain, in every partition
     - assertion at drain
   * - samples of one ID are applied in the order accepted (unless a parity
       error sent one back)
     -
     - assertion at each apply
   * - a hit is never stalled after it enters the lookup pipeline
     -
     - assertion at dispatch (exactly cycle 3)
   * - one row command per lane slot
     -
     - assertion at dispatch
   * - a parity error always finds a miss-queue entry, on its own way
     - assertions at the report
     - assertions at the report
   * - the drain buffer never overflows
     - assertion at drain
     -
   * - no install of a row looked up under an old hash matrix
     - assertion at install
     -
   * - no deadlock
     - rumur deadlock check
     - rumur deadlock check

Decisions
---------

The plan leaves the points below open. The models take the choice given
here, and the RTL must take the same one.

#. Every hit holds a miss-queue entry from dispatch until its report. A
   clean report frees it. On an error the entry becomes the refetch entry of
   the row and reserves the way, unless an entry for the same ID exists, in
   which case the sample joins that entry and the held entry is freed. A
   sample enters the lookup pipeline only when an entry is free.
#. A miss entry releases its way's reservation when its last replay is
   issued, as the plan states, but keeps its CAM key until the last report
   of its replays returns. An error on one of those replays takes the
   reservation back. An entry is freed in the cycle in which its last
   outstanding item (report, read return or replay issue) completes.
#. The retry count is kept per sample. The first error of a sample is not a
   retry. A sample that fails again after ``RETRY_LIMIT`` failed retries
   retires its row.
#. A refetch entry keeps its fill-buffer beats until its last report has
   returned, because a retirement applies the sample from them.
#. After a retirement the entry becomes a bypass entry. Its waiting samples,
   and later samples of the same ID that merge into it, are applied from
   the fill buffer, and the entry reads any half row that its waiting
   samples need and the buffer lacks.
#. Errors in several partitions add to the entry's refetch mask. An entry
   has one read outstanding at a time. An error in a partition whose
   rewrite is outstanding, or on the bus behind the failing command, asks
   for no further read. A rewrite that has already been written gets a
   second, harmless read.
#. Each waiting sample keeps its own partition mask. A sample merged into a
   refetch entry is applied in every partition, and the refetched sample in
   the failing partition only.
#. A victim way keeps its old tag word until the install, and the
   reservation masks it from every lookup. The message model shows this
   abstractly as an invalid way.
#. The tag read of a lookup has the tag SRAM port. An install or lock write
   waits for a cycle without a tag read, which under the lane-slot rule is
   at most one cycle. A lookup is therefore never blocked by an install.
#. A lookup that read a tag word before its install is not replayed. The
   installed way is reserved until after its last replay is issued, so the
   stale word is masked in any case, and the pipeline model finds no error
   without the replay.
#. A miss with no eligible way waits. When a way that was not locked at its
   last read is free, the entry reads its set again by a victim lookup,
   which enters the lookup pipeline like a sample and chooses the victim
   at its compare. A victim is never chosen from remembered lock bits.
#. A lookup of any kind enters only at the start of a cycle in which the
   lookup pipeline is empty and no lock write waits. The pipeline model with
   two ways passes without the lock-write condition, because one install at
   most can delay a lock write there. It is kept because with four ways up
   to three installs can.
#. A lock command takes a lane slot and enters the lookup pipeline in order
   with samples. It is accepted for a resident, unreserved way and refused
   when every other way of the set is locked or retired.
#. A ready replay, and a miss that wants its set read again, go ahead of new
   samples at the ingress. Among entries the one whose first waiting sample
   is oldest goes first.
#. The top acts on a report in the cycle after it arrives on ``sts_``, so a
   way stays out of victim choice from dispatch to cycle 8.
#. A drain credit returns when the last pooled beat of the vector is
   accepted.
#. The bypass buffer in the partitions is taken to be free of parity errors.

Counterexamples
---------------

Each counterexample below was found against an earlier version of the rules
and is now a bench scenario in ``tests/cases/protocol_counterexamples.txt``
under the same name.

.. list-table::
   :header-rows: 1

   * - name
     - model
     - failing case
     - rule that fixed it
   * - CE-1
     - message
     - An entry whose replays had all reported was freed some cycles later.
       Another miss took its way as the victim, and a new sample of the
       first ID merged into the stale entry and read the other ID's row.
     - decision 2
   * - CE-2
     - message
     - A replay and a hit of one ID both failed parity. The replay's entry
       had dropped its key at the last replay, so the hit's error built a
       second entry for the ID, and the retirement that followed found no
       fetched beats.
     - decision 2
   * - CE-3
     - message
     - After a retirement, the last item of an entry was a second refetch
       of a half row that had already been rewritten. Entries were freed
       only at reports, so the entry stayed forever and the unit deadlocked.
     - decision 2
   * - CE-4
     - pipeline
     - With the install blocking the tag read of its cycle, as the plan
       states, a hit that reached its tag read in the install cycle was
       dispatched one cycle late, outside its lane slot.
     - decisions 9 and 10
   * - CE-5
     - pipeline
     - A waiting miss chose its victim from the lock bits read by its own
       lookup. A lock command for the row in the other way arrived while it
       waited, and the miss evicted the newly locked row.
     - decision 11
   * - CE-6
     - pipeline
     - With victim lookups (decision 11) entering in the cycle of a lock
       command's compare, an install delayed the lock write by a cycle and
       the victim lookup read the old lock bit and evicted the locked row.
     - decision 12

Broken rules
------------

``make model-broken`` breaks one rule in a copy of a model and expects the
checker to find an error. Every case below was run and was caught.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - error found
   * - message
     - a victim may be a reserved way
     - invariant "a valid way holds its own row"
   * - message
     - a victim may have a hit or replay awaiting its report
     - a sample read a slice that was never filled
   * - message
     - a replay applies in every partition instead of its own mask
     - a sample applied twice in one partition
   * - message
     - the drain credit returns at the first pooled beats
     - drain buffer overflow
   * - message
     - the sweep does not wait for the miss queue
     - sweep of a reserved way
   * - pipeline
     - an install takes the tag port from a lookup (the plan's rule)
     - hit stalled after entering the lookup pipeline
   * - pipeline
     - a victim may be a reserved way
     - a sample read a slice that was never filled
   * - pipeline
     - a victim may have a hit or replay awaiting its report
     - refetched way reserved by another entry
   * - pipeline
     - a victim lookup enters in the cycle of a compare
     - victim is a locked row

What the models leave out
-------------------------

The message model leaves out the ingress queue (a sample is presented when
it can enter, so head-of-line blocking is not modelled), beats within a half
row, the size of the fill buffer and ``mem_rready``, the drain-chain skid
buffers, all cycle timing, and partitions 2 and 3, which behave like 0 and 1
on the south chain. Parity faults strike partition 0 only, and only resident
slices, which covers a fault written with a fill. ``RETRY_LIMIT`` is 1, so
the value 2 after reset is not run. Sums are counted, not added in FP32. The
hash matrix is reduced to the rule that no install may follow a sweep that
came after its lookup.

The pipeline model leaves out retirement, bypass, hash apply and sweep,
unlock, partition masks (it has one partition) and fill beats (a row is
written in one event). With one set it cannot tell a blocked set from a
blocked port, which the port rule of decision 9 makes moot. The broken-rule
runs use four lanes only.

Both models bound a run to four samples, so fairness under an endless
stream is not checked. Neither covers ``rst_n`` or ``hrst_n`` in mid-traffic,
the AHB crossing, the FP32 datapath, or the reset sweep.
