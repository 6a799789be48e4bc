Interface
=========

This chapter gives what is seen at the ports and registers of ``ebu_top`` and
``ebu_partition``. A testbench can be written from it alone. Names, widths and
constants are those of ``rtl/ebu_pkg.sv``.

Top-level ports
---------------

All ``idx_``, ``mem_`` and ``pool_`` signals are sampled and driven on the
rising edge of ``clk``. All ``cfg_`` signals are on the rising edge of
``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hrst_n``
     - in
     - 1
     - AHB-Lite reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs, chains 0 to 3 in the top and 4 + 4p to 7 + 4p in partition p
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs, same numbering
   * - ``idx_tvalid``, ``idx_tready``
     - in, out
     - 1, 1
     - index stream handshake
   * - ``idx_tdata``
     - in
     - 64
     - one sample: ID ``[31:0]``, BF16 weight ``[47:32]``, bag tag ``[52:48]``, ``[63:53]`` reserved, zero
   * - ``idx_tlast``
     - in
     - 1
     - last sample of its bag
   * - ``cfg_hsel``
     - in
     - 1
     - AHB-Lite select
   * - ``cfg_haddr``
     - in
     - 12
     - byte address
   * - ``cfg_htrans``
     - in
     - 2
     - transfer type, of which only bit 1 is used (NONSEQ and SEQ start a transfer)
   * - ``cfg_hwrite``
     - in
     - 1
     - write
   * - ``cfg_hsize``
     - in
     - 3
     - must be 2 (word). Any other size gets an ERROR response
   * - ``cfg_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``cfg_hready``
     - in
     - 1
     - previous transfer complete on the bus
   * - ``cfg_hrdata``
     - out
     - 32
     - read data
   * - ``cfg_hreadyout``
     - out
     - 1
     - transfer done
   * - ``cfg_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``cfg_irq``
     - out
     - 1
     - interrupt, level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not
       zero. Follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` within 4
       ``hclk`` cycles
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``mem_araddr``
     - out
     - 40
     - byte address, 64-byte aligned
   * - ``mem_arid``
     - out
     - 6
     - miss-queue entry
   * - ``mem_arlen``
     - out
     - 8
     - 3 for a whole row, 1 for a half row (parity refetch)
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``mem_rdata``
     - in
     - 256
     - one 32-byte beat, 16 BF16 values, dimension 16k + j in bits ``[16j+15:16j]`` of beat k
   * - ``mem_rid``
     - in
     - 6
     - ID of the read that the beat belongs to
   * - ``mem_rlast``
     - in
     - 1
     - last beat of that read
   * - ``pool_tvalid``, ``pool_tready``
     - out, in
     - 1, 1
     - pooled stream handshake
   * - ``pool_tdata``
     - out
     - 512
     - 16 FP32 sums. Beat k holds dimension 16k + j in bits ``[32j+31:32j]``
   * - ``pool_tid``
     - out
     - 5
     - bag tag
   * - ``pool_tlast``
     - out
     - 1
     - high on beat 3

``ARSIZE`` and ``ARBURST`` are not ports. The read port always uses 32-byte
beats (the bus width) and INCR bursts, which are the AXI4 defaults for a
master without these signals. ``RRESP`` is not a port, and the memory must
return OKAY data.

Index stream
------------

A sample is accepted in a cycle with ``idx_tvalid`` and ``idx_tready`` high.
Samples of one bag carry one bag tag. The bag is closed by the sample with
``idx_tlast`` high. Samples of different bags may interleave. A bag tag may be
used again once the vector of the previous bag with that tag has been issued
for drain. A sample whose tag belongs to a bag that is closed but not drained
waits in the ingress queue, and so holds back every sample behind it.

Nonzero reserved bits ``[63:53]`` are ignored and set ``IRQ_STATUS.FORMAT``.

Row fetch
---------

A miss reads the whole row: ``mem_araddr = ROW_BASE + ID * 128``,
``mem_arlen = 3``. A parity refetch reads the half of the row that holds the
failing partition's slice: offset 0 for partitions 0 and 2 and offset 64 for
partitions 1 and 3, ``mem_arlen = 1``. ``mem_arid`` is the miss-queue entry,
so at most 64 reads are outstanding and no two outstanding reads share an ID.
Beats of different reads may return in any order and may interleave beat by
beat. Beats of one read return in address order. The address is formed
modulo 2^40.

``mem_rready`` is low only while the fill buffer is full, and the fill buffer
always drains, so every return completes.

Pooled stream
-------------

A bag leaves as four beats in dimension order, beat 0 first, with
``pool_tid`` equal to the bag tag on every beat and ``pool_tlast`` on beat 3.
No other bag's beat comes between the four beats of a bag, and
``pool_tvalid`` may fall between them. Bags leave in the order in which they
complete, which need not be the order in which they were closed.
``pool_tvalid`` stays high and ``pool_tdata``, ``pool_tid`` and ``pool_tlast``
stay stable until the beat is accepted.

Arithmetic
----------

Each dimension of a bag's vector is the sum, over the bag's samples, of the
sample's weight times the row value of that dimension.

- Weights and values are BF16. A subnormal input is taken as zero of the same
  sign.
- The product of two BF16 numbers is formed exactly in FP32. A product whose
  magnitude is below the smallest normal FP32 number becomes zero of the
  product's sign. A product above the largest finite FP32 number becomes
  infinity.
- Sums are FP32 with round to nearest even. A subnormal sum becomes zero of
  the same sign.
- The first sample of a bag writes its product, and later samples add to the
  sum. An empty dimension sum is never seen, because every bag holds at
  least one sample.
- A NaN input, infinity times zero, and the sum of infinities of opposite
  sign give the quiet NaN ``0x7FC00000``. A NaN in a sum stays ``0x7FC00000``.
- The order of additions within a bag is free. For a bag of n samples with
  products p1 to pn and no infinity or NaN, each output differs from the
  in-order FP32 sum by at most ``2 * n * 2^-24 * (|p1| + ... + |pn|)``, plus
  ``n`` times the smallest normal FP32 number for flushed values. Where every
  partial sum in every order is exactly representable (for example integer
  values and weights that are powers of two, with sums below ``2^24``), the
  result is exact. A bag of one or two samples is exact for any values,
  because its only rounded addition is commutative: one sample gives its
  product, and two give the product of the first plus that of the second,
  rounded once.

Hit latency
-----------

A sample enters the lookup pipeline in the cycle of its stream handshake when
the ingress queue is empty, and otherwise in the cycle in which it is read
from the queue. A sample that waits at the head of the queue because every
miss-queue entry or every payload word is in use enters it when it is read. If the sample hits, its last accumulator write, in every
partition, lands no later than 16 ``clk`` cycles after that cycle. With four
lanes the worst case is 15 cycles. A sample that enters while the lane slot of
the previous row command is still busy waits up to ``SLOT_CYCLES`` - 1 cycles
before its hash stage, and a hit is never stalled after that.

Registers
---------

Every register is 32 bits, on a word address. An access with ``cfg_hsize``
other than 2, or to an address not listed, gets an ERROR response and has no
effect. Fields not listed read as zero and ignore writes. Every field resets
to zero unless its reset value is given. Every access takes
wait states, because it crosses into the ``clk`` domain, and completes
within 24 ``hclk`` cycles of its address phase. While the core
domain is in reset (``rst_n`` low, or its synchronizer and tag sweep not yet
done), every access gets an ERROR response and a write has no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x45420100``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``STOP``: hold ``idx_tready`` low. [8] ``HASH_APPLY``: write 1 to
       load the staged hash matrix. Reads 1 until done. A write of 1 while it
       reads 1 starts no second apply, and ``HASH_ROW`` writes while it reads
       1 may or may not take part in the apply in progress
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``IDLE``: no sample in the unit, no bag open, no read
       outstanding, no vector waiting to leave, and no lock command, hash
       apply or tag sweep in progress. [1] ``SWEEP``: tag sweep in
       progress. [2] ``REHASH``: hash apply in progress. [15:8] bag slots in
       use (a sample of the bag taken into the lookup pipeline and the drain
       not yet issued). [22:16] miss-queue entries in use. The fields show
       the core at one moment between the read's address phase and its
       response, up to two ``clk`` cycles late
   * - 0x00C
     - ``ROW_BASE_LO``
     - RW
     - [31:7] row base address bits 31 to 7. [6:0] read as 0. A new value
       applies to later reads, and rows already cached stay until the next
       sweep
   * - 0x010
     - ``ROW_BASE_HI``
     - RW
     - [7:0] row base address bits 39 to 32. A new value applies to later
       reads, and rows already cached stay until the next sweep
   * - 0x014
     - ``RETRY_LIMIT``
     - RW
     - [3:0] failed retries before retirement, reset value 2. Compared with
       a sample's failed retries at each of its errors, so a new value
       applies from the next error
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``RETIRED``: a row was retired. [1] ``PARITY``: a parity error
       was reported. [2] ``FORMAT``: a sample had reserved bits set.
       [3] ``LOCK_DONE``: a lock command finished
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - enables for the bits of ``IRQ_STATUS``
   * - 0x020
     - ``LOCK_ID``
     - RW
     - [31:0] ID for the next lock command
   * - 0x024
     - ``LOCK_CMD``
     - RW
     - write [1:0]: 1 lock, 2 unlock, 0 and 3 no command. A write while
       ``BUSY`` is set has no effect. Read: [0] ``BUSY``, [6:4] result of
       the last command (0 done, 1 not resident, 2 refused). The command
       takes ``LOCK_ID`` as it was when the command was written
   * - 0x028
     - ``PARITY_COUNT``
     - RO
     - [15:0] parity error reports, one for each partition's report of an
       error (so a row retired after ``RETRY_LIMIT`` failed retries counts
       1 + ``RETRY_LIMIT``), saturating
   * - 0x02C
     - ``RETIRE_COUNT``
     - RO
     - [8:0] rows retired, saturating
   * - 0x030
     - ``INJECT``
     - RW
     - [0] ``ONCE``: the next slice written in the chosen partition gets
       one parity bit inverted (bit 16 of data SRAM 0, written by the first
       beat of the slice), and clears itself when used.
       [1] ``ALWAYS``: every such slice. [3:2] partition. [4] ``MATCH``:
       only slices of the row that ``INJECT_ID`` named when the row's read
       was issued
   * - 0x034
     - ``INJECT_ID``
     - RW
     - [31:0] row ID for ``INJECT.MATCH``
   * - 0x040 + 4i
     - ``HASH_ROW`` i, i = 0 to 5
     - RW
     - [25:0] staged row i of the hash matrix H, reset value 0

Hash
----

For an ID, ``tag = ID[31:6]`` and ``set = ID[5:0] ^ h``, where bit i of h is
the parity of ``HASH_ROW i & tag`` (the matrix product over GF(2)). Writing a
``HASH_ROW`` register changes only the staged matrix. ``CTRL.HASH_APPLY``
stops lookups at the ingress queue, waits until every sample in the lookup
pipeline, the miss queue and the parity report window has been applied, loads
the staged matrix, sweeps the tags (64 cycles) and resumes. Bags stay open
across an apply, and locked rows are unlocked by the sweep.

Lock
----

A lock command looks the ID up. A resident row gets its lock bit set (result
0). A row that is not resident, or whose way is reserved for a fill, gives
result 1 and changes nothing, whatever the state of the other ways. A lock
that would leave its set with no way that can be replaced (the other three
ways locked or retired already) gives result 2. A lock of a row that is locked
already gives result 0. Unlock clears the lock bit of a resident row (result
0) or gives result 1. A lock command enters the lookup pipeline like a sample,
in order with samples ahead of it, and takes a row slot.

Parity, retry and retirement
----------------------------

Each partition checks the parity of every slice that it reads and reports on
``sts_``. A sample with an error in partition p is refetched (the half row of
p) and applied again in p only, reading the rewritten slice. After
``RETRY_LIMIT`` failed retries of one sample, the row is retired: its tag word
gets valid clear and lock set, ``RETIRED`` is set, and the way is never chosen
again until the next sweep. After a retirement the failing sample is applied
in p, and the other waiting samples in every partition, in bypass from the
fill buffer. A half that they need and the buffer does not hold is read again
(``mem_arlen`` 1), and the whole row (``mem_arlen`` 3) when the entry holds no
half, as at ``RETRY_LIMIT`` 0, where the row retires at its first error before
any refetch.
A miss in a set with no replaceable way is served in bypass: the row is held
in the fill buffer and every waiting sample is applied from it, without an
install.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit and install of the same way
     - a hit issued before the install reads the old row. The way is
       reserved, so no hit can reach a way during its fill
   * - duplicate IDs in flight
     - one read. Every sample is applied once, in the order in which the
       samples were accepted
   * - lock against a miss in flight for that ID
     - result 1 (not resident), and nothing changes
   * - bag tag reuse
     - the new bag's samples wait until the old bag's drain is issued. The
       new bag starts from zero in every partition
   * - parity refetch against a fill of the same set
     - the refetched way stays reserved and cannot be a victim. A way stays
       out of victim choice until every hit and replay issued to it has
       reported
   * - AHB access during a core reset
     - ERROR response, no effect
   * - hash apply during traffic
     - lookups stop, outstanding work finishes, then the new matrix applies to
       every later lookup. No sample is lost or applied twice
   * - parity report with the miss queue full
     - cannot happen: a lookup enters only when an entry is free for every
       issued command that may still report an error

Resets
------

``rst_n`` resets the core domain: every register, queue, bag and read in
flight. It is shared with the other ends of the index stream, the read port
and the pooled stream (AMBA rule), so transfers in flight are discarded at
both ends. From the first ``clk`` edge at which ``rst_n`` is low until the tag
sweep ends, ``idx_tready``, ``mem_arvalid``, ``mem_rready`` and
``pool_tvalid`` are low. Configuration registers take their reset values. The
sweep takes 64 cycles and starts after the reset synchronizer and the two
registered stages of the reset fan-out release, four or five cycles after
``rst_n`` rises. ``idx_tready`` rises no later than 80 ``clk`` cycles after
``rst_n`` rises. Register accesses are answered normally from 100 ``clk``
cycles after ``rst_n`` rises.

``hrst_n`` resets only the AHB-Lite side and the request half of the crossing.
The core keeps running with its last configuration. ``cfg_irq`` is low from
the first ``hclk`` edge at which ``hrst_n`` is low until it rises, and shows
the core's interrupt state again within 8 ``hclk`` cycles after it rises. The
AHB side leaves reset through its reset synchronizer on the second ``hclk``
rising edge after ``hrst_n`` rises. A transfer whose address phase is sampled
on the third edge or later is served normally, and the master must not present
one earlier (as the AHB-Lite master on the same reset does while it leaves its
own reset). No request is raised into the ``clk`` domain during the first 8
``hclk`` cycles after that, so an acknowledge left over from a transfer cut
off by ``hrst_n`` cannot complete a new one. A register write in flight when
either reset is asserted either completes whole or is dropped.

Minimum lengths: ``rst_n`` low for at least 8 ``clk`` cycles and 4 ``hclk``
cycles, and ``hrst_n`` low for at least 4 ``hclk`` cycles and 4 ``clk`` cycles.

To reset the core alone without losing work, software stops the index DMA at
a point where every started bag has sent its last sample, waits until those
samples are accepted, sets ``CTRL.STOP``, waits for ``STATUS.IDLE``, and then
asserts ``rst_n``.

Partition ports
---------------

The partition has no asynchronous input. ``rst_n`` is the top's synchronized
core reset, sampled on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the synchronous reset, active low
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cmd_valid``
     - in
     - 1
     - row command present
   * - ``cmd_op``
     - in
     - 2
     - 1 apply from the data SRAMs, 2 apply from the bypass buffer
   * - ``cmd_mask``
     - in
     - 4
     - partitions that apply the command (bit p for partition p)
   * - ``cmd_row``
     - in
     - 8
     - cache row, set x 4 + way
   * - ``cmd_bag``
     - in
     - 5
     - bag slot
   * - ``cmd_weight``
     - in
     - 16
     - BF16 weight
   * - ``cmd_token``
     - in
     - 6
     - returned on ``sts_token``
   * - ``cmd_drain``
     - in
     - 1
     - drain the bag slot ``cmd_drain_bag`` (every partition)
   * - ``cmd_drain_bag``
     - in
     - 5
     - bag slot to drain
   * - ``cmd_fill_valid``
     - in
     - 1
     - fill beat present
   * - ``cmd_fill_mask``
     - in
     - 4
     - partitions that write the beat
   * - ``cmd_fill_beat``
     - in
     - 2
     - beat index in the row
   * - ``cmd_fill_row``
     - in
     - 8
     - cache row to write
   * - ``cmd_fill_bypass``
     - in
     - 1
     - write the bypass buffer instead of the data SRAMs
   * - ``cmd_fill_inject``
     - in
     - 4
     - invert the parity bit of value 0 (bit 16) in the lowest data SRAM written by this beat, per partition
   * - ``cmd_fill_data``
     - in
     - 256
     - the beat as read from ``mem_rdata``
   * - ``sts_valid``
     - out
     - 1
     - report for a row command that this partition applied or dropped
   * - ``sts_error``
     - out
     - 1
     - parity error: the command was dropped here
   * - ``sts_token``
     - out
     - 6
     - the command's token
   * - ``chain_in_valid``, ``chain_in_ready``
     - in, out
     - 1, 1
     - drain chain from the upstream partition
   * - ``chain_in_data``, ``chain_in_bag``, ``chain_in_last``
     - in
     - 256, 5, 1
     - beat, bag slot, last beat of the vector on this chain
   * - ``chain_out_valid``, ``chain_out_ready``
     - out, in
     - 1, 1
     - drain chain toward the east
   * - ``chain_out_data``, ``chain_out_bag``, ``chain_out_last``
     - out
     - 256, 5, 1
     - beat, bag slot, last beat of the vector on this chain

Slices
~~~~~~

Partition p owns dimensions ``8 * (p / 2) + 32 * (p % 2)`` to 7 above it
(values 0 to 7) and the same plus 16 (values 8 to 15). It writes fill beats
``2 * (p % 2)`` and ``2 * (p % 2) + 1``, taking bits ``[127:0]`` for
partitions 0 and 1 and ``[255:128]`` for partitions 2 and 3. Beat
``2 * (p % 2)`` gives values 0 to 7 (data SRAMs 0 to 3) and the next beat
values 8 to 15 (data SRAMs 4 to 7). Data SRAM j holds values 2j (bits
[15:0]) and 2j + 1 (bits [32:17]), each followed by its even-parity bit
(bits 16 and 33). Lane k of four owns SRAMs 2k and 2k + 1 and handles value
4k + s in step s.

A partition writes a fill beat when ``cmd_fill_mask[p]`` is set and
``cmd_fill_beat[1] == p % 2``. The top never sends a fill beat to a partition
in the cycle in which it sends that partition a row command.

Command timing
~~~~~~~~~~~~~~

A row command may follow the previous row command after ``SLOT_CYCLES``
cycles (4 with four lanes). A partition reports every row command whose
``cmd_mask`` bit it holds on ``sts_`` exactly ``STS_LATENCY`` = 3 cycles after
the command was on ``cmd_``. An apply with a parity error changes nothing in
that partition. An apply whose bag slot is not open in the partition writes
the product and opens the slot. Otherwise it adds.

``cmd_drain`` may come alone or with a row command. The top sends it with a
row command only when that command is the first command of its bag on the
bus, so no partition holds that row's bag slot open and the accumulator read
port is free in those steps. A drain reads the bag slot's sums (zero if the
slot is not open), closes the slot, and puts two beats into the partition's
drain buffer. The top keeps ``DRAIN_CREDITS`` vectors of credit and gets one
back when ``pool_tlast`` is accepted, so the drain buffer never overflows.

Drain chain
~~~~~~~~~~~

Partitions 1 and 3 are upstream (their ``chain_in_valid`` is tied low) and
send their two beats per vector with ``chain_out_last`` on the second.
Partitions 0 and 2 send their own two beats for a vector, then forward the
two beats of the same vector from ``chain_in_``, with ``chain_out_last`` on
the fourth. ``chain_out_bag`` is the bag slot on every beat. Every chain
output is a two-entry skid buffer with a registered ready. The chain of
partitions 1 and 0 gives ``pool_tdata[255:0]`` and that of 3 and 2 gives
``pool_tdata[511:256]``.
