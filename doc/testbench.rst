Testbench
=========

The testbench ``ebu_tb`` drives ``ebu_top`` through its ports alone and checks
every output against a reference model written from the chapter Interface. It
never reaches inside the design, overrides no parameter, uses no DPI and writes
no file. Verilator builds it with ``--binary --timing``, and each run is chosen
by a plusarg (``+test=NAME +seed=N``). A run ends with ``BENCH PASS`` only when
every check passed and every bag that was sent has left as a pooled vector.
Any mismatch prints ``BENCH FAIL`` with its reason and raises ``$error``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ebu_tb.sv``
     - top: clocks, resets, the design, scoreboard, register model, traffic
       generator, checks on reads, and the twelve runs
   * - ``tb/ebu_idx_source.sv``
     - index stream master with a queue of samples
   * - ``tb/ebu_mem_slave.sv``
     - AXI4 read slave that serves rows from the reference model
   * - ``tb/ebu_pool_sink.sv``
     - pooled stream slave with back-pressure
   * - ``tb/ebu_ahb_master.sv``
     - AHB-Lite master, bus ``HREADY`` and a second slave for foreign transfers
   * - ``model/ebu_ref_pkg.sv``
     - reference model: BF16 and FP32 arithmetic, hash, row contents, the
       expected vector of a bag and its comparison, and the random generator

Every random choice comes from the bench's own generator, seeded by ``+seed``,
so a run repeats exactly on RTL and on netlists.

Clocks and resets
-----------------

``clk`` has the period given by ``+period_ns`` (1.25 ns in sign-off). ``hclk``
has a period of 2.504 ns and its first edge at 0.37 ns. It is kept slightly
off 2.5 ns so that over a run the register crossing sees every phase of
``clk``.

Both resets are low from time zero. A reset pulse starts at a random phase and
lasts the specification's minimum: ``rst_n`` low for max(8 ``clk``, 4
``hclk``) periods plus 1 ps, and ``hrst_n`` low for max(4 ``hclk``, 4
``clk``) periods plus 1 ps. The index source, the memory model and the pooled
sink share ``rst_n`` as the AMBA rule requires. At its falling edge they drop
queued samples, reads in flight and any partial vector, and the scoreboard
forgets every bag that has not yet left. The AHB master shares ``hrst_n`` and
abandons a transfer under way.

Stimulus
--------

The memory model serves the row of an ID from a function of the ID and the
dimension, so a wrong row shows in the sum. The class of a row is chosen by
the top four bits of its ID.

.. list-table::
   :header-rows: 1

   * - ``ID[31:28]``
     - row values
     - used in
   * - ``0xA``
     - random sign, exponent 118 to 131, random mantissa
     - ``workload``, random-value bags of ``smoke``
   * - ``0xB``
     - zeros of both signs, infinities, quiet and signalling NaN, subnormals,
       largest and smallest normals, and ordinary values
     - bags of one or two samples in ``smoke``
   * - ``0xC``
     - pair rows for one FP32 addition, described below
     - bags of one or two samples in ``smoke`` and ``single``
   * - other
     - integers from -255 to 255
     - all other traffic

Weights for integer rows are m x 2^k with m from 1 to 255, random sign, and k
within a range of three chosen per bag between -6 and 6. A bag of up to 64
such samples then has every partial sum exactly representable in any order.
Weights for random rows have an exponent of 124 to 130 and a random mantissa.
The special bags use weights that reach overflow, underflow, subnormal inputs,
zero, NaN and infinity.

Pair rows
~~~~~~~~~

A pair row exists to test the single rounded addition of a two-sample bag,
which the model reproduces bit for bit. A base row (``ID[16]`` clear) has a
random sign, an exponent of 112 to 142 and a random mantissa whose lowest 0
to 7 bits are cleared, so the products reach every count of trailing zeros
that a product can have. Its partner (``ID[16]`` set) is derived in each
dimension from the base value b and the multiplier M = 1 + ``ID[15:9]`` / 128.
With s the product b x M truncated to BF16 and E the FP32 exponent field of
b x M, the partner value is one of the following, chosen per dimension by the
row hash.

.. list-table::
   :header-rows: 1

   * - share
     - partner value
     - sum of the two products
   * - 2/8
     - -s
     - cancellation of 7 to 16 bits, or exactly zero
   * - 1/8
     - -s with its magnitude one BF16 step up
     - cancellation, crossing the binade when the mantissa is all ones
   * - 1/8
     - -s with its magnitude one BF16 step down
     - cancellation with exponents one apart when the mantissa of s is zero
   * - 1/8
     - mantissa of s, random sign, exponent 0 to 30 below E
     - alignment over every gap, with the sticky bits of every trailing count
   * - 1/8
     - random sign, exponent E - 23 to E - 25, mantissa zero or a single bit
     - a full step, an exact tie (rounded to even), and just above or below a tie
   * - 2/8
     - random sign and mantissa, exponent within 30 of E
     - general additions of equal and opposite sign

A pair bag sends the base row with weight M x 2^k and the partner with weight
2^k of the same sign, in either order, so that the relations above hold for
the products. In a quarter of the bags the partner weight is random within
2^30 of the first instead. The scale k is within 8 of zero in three bags of
four, 100 to 127 in one of eight (products and sums that overflow to
infinity), and -126 to -100 in one of eight (products and sums that flush to
zero). One bag in ten has a single sample of either row.

Checks
------

Pooled vectors
~~~~~~~~~~~~~~

The scoreboard keeps, for each bag tag, the bags that are closed and not yet
received, in the order in which they were sent. A vector is matched with the
oldest of these for its tag. A vector for a tag with no closed bag, or for a
bag whose last sample has not been accepted, fails.

The model forms each product exactly and sums them in sample order with round
to nearest even and flushing, as the chapter Interface specifies. A dimension
is compared bit for bit when its result is the same in every order of
addition: a bag of one or two samples, a dimension holding a NaN or an
infinity, or one whose products are all multiples of 2^q with the sum of their
magnitudes below 2^(24+q). Otherwise the vector must lie within the
specification's bound of the in-order sum. A non-exact dimension whose
in-order sum overflows cannot be judged and fails. The arithmetic of the
model was compared with IEEE binary32 arithmetic on 200,000 random products
and sums, specials included, with no difference outside the flushed range.

Ports and protocols
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - checked
   * - ``idx_tready``, ``mem_arvalid``, ``mem_rready``, ``pool_tvalid``
     - low from the second ``clk`` edge with ``rst_n`` low, and through cycle 65
       after its release
   * - ``idx_tready``
     - rises by cycle 100 after the release of ``rst_n`` for a sample offered
       from the first cycle
   * - ``mem_ar*``
     - on every cycle with ``mem_arvalid``: ``mem_arlen`` of 3 or 1, an address
       that is a row (``mem_arlen`` 3) or a half row (``mem_arlen`` 1) above
       ``ROW_BASE``, and the request held stable until ``mem_arready``
   * - ``mem_arid``
     - never the ID of an outstanding read, and no second full read of a row
       while one is outstanding
   * - ``pool_*``
     - held stable until ``pool_tready``, four beats in a row with one
       ``pool_tid``, ``pool_tlast`` on the fourth beat only, every data bit
   * - ``cfg_hreadyout``, ``cfg_hresp``
     - ERROR in its two-cycle form, no transfer waiting over 200 cycles, and a
       zero-wait OKAY to every idle transfer that selects the unit
   * - ``cfg_hrdata``
     - on every read, as below
   * - ``cfg_irq``
     - in every ``hclk`` cycle, once settled: low while ``IRQ_ENABLE`` is zero,
       and equal to ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR while the status
       is known

Read data of configuration registers is compared with the register model.
Every other read has its reserved bits checked, and the runs compare
``STATUS``, ``IRQ_STATUS``, ``LOCK_CMD``, ``PARITY_COUNT`` and
``RETIRE_COUNT`` with the values their steps imply. The interrupt is settled 12
``hclk`` cycles after a write to ``IRQ_ENABLE`` or ``IRQ_STATUS`` and after
either reset. It is unknown from the moment a step can set a status bit (a lock
command, a parity injection, a sample with reserved bits) until ``IRQ_STATUS``
is read.

Read requests
~~~~~~~~~~~~~

Each accepted read is also checked against what the bench knows of the cache.

- The row must have been named by a sample accepted since the last ``rst_n``.
- A locked row is never read whole again.
- A half-row read needs an injected parity error. With ``INJECT.MATCH`` it
  must be of ``INJECT_ID``, and its half must be that of the chosen partition.
- Where a run enables it, the reads outstanding for unlocked rows of a set,
  plus its locked and retired ways, never exceed four, unless the set is
  served in bypass. This holds because every read reserves a way that cannot
  be chosen again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - run
     - drives
     - checks
     - finding
   * - ``smoke``
     - register fields with all ones and random values, bad sizes, unlisted
       addresses, writes to read-only registers, back-to-back transfers and a
       waited transfer to another slave, then interleaved bags over 12 IDs
       with random gaps, latencies and back-pressure, a sample with reserved
       bits, special-value bags, 240 pair bags over 24 pairs of rows,
       random-value bags, and ten one-sample bags on one tag
     - register model, ERROR responses, sums, ``FORMAT`` and ``cfg_irq``,
       ``STATUS`` idle and with three bags open
     - DR-1 (tag reuse)
   * - ``workload``
     - the sustained workload below
     - sums within the bound, ``FIGURE rows_per_kcycle``, floor of 125
     - DR-9, and traffic for the DR-8 latency monitor
   * - ``single``
     - the workload mix with one-sample bags, then two-sample bags, then 400
       pair bags over 32 pairs of rows
     - ``FIGURE single_rows_per_kcycle`` and ``double_rows_per_kcycle``, each at
       least 125, pair bags bit for bit
     - DR-9
   * - ``interleave``
     - 64 distinct misses held until the design stops issuing, then the first
       beat of every read before any second beat, then 64 misses with
       latencies of 1 to 300 cycles and ``mem_arready`` at 60%, then a stretch
       of misses only
     - ``STATUS`` entries equal to the reads held, sums,
       ``FIGURE miss_rows_per_kcycle``
     - DR-7
   * - ``locks``
     - three rows of one set locked, a fourth refused, a row never fetched, a
       row whose read is held, then misses X and Y that both need the last
       way with a memory latency of 2 cycles, unlock and relock
     - lock results 0, 1 and 2, ``LOCK_DONE``, no read of a locked row, way
       count per set, sums
     - DR-5, DR-6
   * - ``parity``
     - slots made nonzero, bags whose first sample misses and second hits and
       the reverse, ``INJECT.ONCE`` with ``MATCH`` on the only sample of a bag
       with the refetch held while six misses go to its set and a duplicate of
       the ID is merged, later hits on that set, then ``INJECT.ONCE`` without
       ``MATCH``
     - sums, one half-row read of the right half each time,
       ``PARITY_COUNT``, ``INJECT.ONCE`` cleared, ``PARITY`` and ``cfg_irq``,
       way count per set
     - DR-1, DR-4
   * - ``retire``
     - three ways locked, ``RETRY_LIMIT`` 3, ``INJECT.ALWAYS`` with ``MATCH`` on
       a row of the fourth way, then misses in that set, bypass rows among
       fills, an unlock and a lock refused because of the retired way, then a
       sweep and a second retirement in a new set whose row is named two or
       three times in each of four bags sent together, and bypass rows among
       fills again
     - ``PARITY_COUNT`` of 4 (the first error and three failed retries),
       ``RETIRE_COUNT`` 1 and then 2, ``PARITY_COUNT`` at least 8, ``RETIRED``
       and ``cfg_irq``, sums of bags served in bypass
     - DR-5
   * - ``backpressure``
     - ``pool_tready`` low for 1,000 cycles three times while short bags
       complete, then ready at 30%, then bursts of one to six ready cycles
     - every vector once and intact, stable beats
     - DR-9
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic three times with a sample offered
       from the first cycle after, a read during the reset and a write right
       after it, then ``rst_n`` at every ``clk`` offset across one register
       write
     - ERROR during the reset and sweep, the first OKAY after the sweep, reset
       values of every register, the offered sample taken, the written
       register at its reset value (or at the new value if the write was
       answered OKAY), sums after each reset
     - DR-2, DR-3
   * - ``ahb_reset``
     - ``hrst_n`` alone four times in mid-traffic with a read queued in the
       reset, then ``hrst_n`` in each of 14 ``hclk`` cycles of a register write
       with a read queued in the reset, then both resets together twice
     - the read in the first cycle after ``hrst_n`` (OKAY with the right value,
       or ERROR), configuration kept, the written register old or new and
       never in part, ``cfg_irq`` restored, sums throughout
     - none
   * - ``stop``
     - traffic with reads held, the stream stopped at a bag boundary,
       ``CTRL.STOP``, a sample offered while stopped, then ``rst_n``, twice
     - ``STATUS.IDLE`` low while a read is held, ``STATUS`` of exactly 1 once
       idle with every bag received and the offered sample not taken, then
       reset values and sums
     - DR-3
   * - ``rehash``
     - 48 rows made resident and two locked under a random matrix, a new
       matrix applied with reads held and bags open, then an ID for each row
       that the new matrix puts on that row's old set and tag
     - ``CTRL.HASH_APPLY`` and ``STATUS.REHASH`` high while reads are held, the
       aliases read their own rows, unlock of a formerly locked row gives 1,
       sums throughout
     - DR-2

The runs ``smoke``, ``locks``, ``parity``, ``retire``, ``interleave``,
``ahb_reset``, ``stop`` and ``rehash`` use a random nonzero hash matrix, and
the bench picks IDs of one set through the model's hash. A fault in the hash
then shows as a wrong lock result or a broken way count.

Bypass rows among fills
~~~~~~~~~~~~~~~~~~~~~~~

In ``retire``, once a set has three locked ways and a retired one, every miss
in it is served in bypass. In bags of eight samples, about three samples in
five name a bypass row and the rest name integer rows of other sets, so that
ordinary fills of other rows reach the partitions between the send of a held
row and its bypass apply. In every third bag the
full read of the chosen bypass row is held until a second bag with it has been
taken, so that several samples merge into its entry and are replayed from one
held row. Every sum is exact, so a bypass buffer that is loaded when it
should not be, or a held row sent with the wrong beats, shows in the vector.
The merged samples of the second retirement arrive while the first sample's
retries are under way, so some are applied after the retirement from the
whole row fetched for them, and some bags straddle it. Their parity reports
are not counted exactly, because the specification does not say whether
merged samples are checked against the bad slice before the retirement.

Sustained workload
------------------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - bags
     - 32 to 64 samples, uniform, sent one after another with tags in rotation
   * - index stream
     - ``idx_tvalid`` always high
   * - IDs
     - 95% from a hot set of 192 IDs (three in each set), 5% uniform over a
       cold range of 2^20 IDs
   * - rows and weights
     - random values (``ID[31:28]`` = ``0xA``) and random weights
   * - memory
     - ``mem_arready`` always high, the first beat of a read eligible 40 to 120
       cycles after its request (uniform), eligible beats of different reads
       interleaved at random, one beat each cycle
   * - ``pool_tready``
     - always high
   * - hash matrix
     - zero (reset value)
   * - warm-up
     - every hot ID once, in bags of 48, drained before the stream starts
   * - window
     - from cycle 1,000 to cycle 11,000 of the stream

``rows_per_kcycle`` is the number of samples accepted on the index stream in
the window, times 1,000, divided by 10,000 and rounded down. The unit is the
slower side, so the ingress queue stays full and samples accepted equal rows
applied to within the queue's depth. The run also prints the rows of bags that
drained in the window as a cross-check. It prints ``FIGURE workload_from_ns``
and ``FIGURE workload_to_ns``, the window in simulation time, for the activity
of the power analysis. ``single`` uses the same mix with bags of one sample
(window of 5,000 cycles after 600) and of two samples (3,000 after 600).

Choices where the specification is silent
------------------------------------------

- Registers without a stated reset value are expected to reset to zero.
- ``idx_tready`` must rise by cycle 100 after the release of ``rst_n`` and
  registers must answer OKAY by cycle 240.
- The outputs of the first row in the table above are judged from the second
  ``clk`` edge in reset, which is the first at which a synchronous reset can
  have acted.
- A parity error that is retried until retirement is counted once for the
  first read and once for each failed retry.
- ``STATUS`` open bags is checked exactly only with bags started and none
  closed, where "open" can mean only one thing. With bags closed but not
  drained it is only bounded by the number of bags started.
- An access that meets ``hrst_n`` either completes correctly or gets ERROR
  with no effect. OKAY with wrong data fails.

Limits of the bench
-------------------

- Hit latency is not measured, because it cannot be seen at the ports.
- ``pool_tdata`` is not judged in cycles without ``pool_tvalid``, nor
  ``cfg_hrdata`` on ERROR or idle, because the specification leaves them free.
- Victim choice is not specified, so the bench does not count fills of rows
  that should still be resident. A design that refetches too often is caught
  only through the throughput floors.
- The scan ports are tied off. Scan shift is covered by its own simulation.
- A write whose address phase meets ``hrst_n`` is abandoned by the master,
  so a write that completes after ``hrst_n`` ends is not driven.
- The 64-entry miss queue is filled only as far as the design issues reads.
  The bench waits 300 cycles after the last sample is taken and then releases
  whatever is held.
