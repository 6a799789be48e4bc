Top placement repair and clock tree
===================================

Run 17: setup repair at placement
---------------------------------

Run 15 had stopped on a scan input that the flow timed at the functional
period, where a chain passed from ``clk`` to ``hclk`` flops. Three changes
followed. The flow now gathers the 88 ``hclk`` flops at the end of one chain
behind a lockup latch (``scan_lockup_0``, ``DLLx1``), gives the paths into
every scan input the eight periods that ``scan_en`` already had, and repairs
setup at the end of the top's placement stage. Run 17 placed run 14's netlist
(the RTL of commit b108fdd) with these changes:

.. code-block:: text

       Iter | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
      final |      98 |    1582 |       81 |      4 |    37 |    +0.0% |  -11.165 |    -1912.9 |      -19.8 |     45 | mem_rready$_SDFF_PN0_/D

After the last legalization the stage reports setup WNS -0.005 ns and TNS
-0.005 ns with ideal clocks, against -0.790 ns and -475.8 ns in run 14, and
hold -0.016 ns. The stage took eleven minutes on four threads. The worst
endpoint is still ``mem_rready``. The scan shift simulation passed on this
database for all 20 chains (four at the top and four in each partition, the
lockup latch included).

Run 20 synthesized the RTL of commit 264ebbd (memories mapped word by word,
the miss queue's empty issue choice reading no entry) to 50,628 cells and
placed it with the same flow against the partition views of run 16: setup WNS
+0.013 ns and TNS 0 with ideal clocks, hold -0.016 ns, 70,184 cells after
repair. It ran the flow's stage scripts directly and not through make.

An RTL change of the worst classes was tried beside this (registered fill
buffer and tag SRAM requests, bag counters loaded from a registered one-hot
take, miss-queue entry state one cycle late). Placed without the setup repair
it gave -0.728 ns against run 14's -0.790 ns, added about 1,100 cells and two
kinds of cycle in which a victim choice or a release cannot act, so it was not
kept.

Run 18: the tree builder's own tree
-----------------------------------

The tree builder roots its tree at the middle of the sinks, about 210 um from
the clock port, and reaches the column and the east strip from there. On run
14's placement, with the partitions' clock pins taken off and the clock gates
clustered like registers, the registers' clock arrival spread from 256 to
670 ps. The path to an east-strip register ran from the root 100 um west into
the column and back:

.. code-block:: text

   clkbuf_regs_0_clk       212.0  90.9   arr 321.6
   clkbuf_1_1_0_clk_regs   176.4  91.8   arr 375.9
   clkbuf_2_3_0_clk_regs    95.4  91.8   arr 440.0
   clkbuf_5_31_0_clk_regs  152.9  93.6   arr 539.5
   wire20379               206.5  94.3   arr 568.8
   (east strip register)                  arr 670.0

Run 19: trunk and regional trees
--------------------------------

The clock now leaves its port through one buffer that drives the column's root
and a trunk of buffers every 60 um along the central channel
(``flow/clock_trunk.tcl``). Each trunk buffer has a tap for the registers of
the channel stretch behind it, the last one for the east strip, and each
partition clock pin hangs on the trunk net ahead of it. The tree builder
builds the column's, the taps' and every clock gate's net alone. Two further
steps follow the tree: leaf buffers whose registers arrive early get delay
buffers up to their region's latest tenth, and then every region root and
every partition pin gets delay buffers until all arrive together, a
partition's registers counted 208 ps after its pin (the mean of its slow
view's clock tree paths). On run 17's placement:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - arrival, ps (p10, median, p90)
   * - column
     - 9,742
     - 513, 529, 541
   * - channel taps
     - 98
     - 512 to 530
   * - east strip
     - 1,562
     - 529, 533, 544
   * - partitions, pin plus 208 ps
     - 4
     - 534 to 537

Without the leaf step the column's registers spread from 460 to 601 ps, the
ungated ones early, and the stage ended with hold at -0.036 ns after 2,256
hold buffers, setup at -0.026 ns and 83.0% utilization (run 19). The stage
with the leaf step has been run to the end of the tree but not through its
repairs.

Not checked: global routing of either clock tree stage, hold and setup after
the leaf step, the clock's slew and the skew at the fast corner. The latency
of about 535 ps is set by the east strip's gated registers and by the
partitions' insertion delay, and is higher than the column alone would need.
