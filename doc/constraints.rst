Constraints
===========

Each level has one constraint file, ``flow/sdc/ebu_partition.sdc`` and
``flow/sdc/ebu_top.sdc``, which serves both modes. The mode is taken from
``SIGNOFF_MODE`` and is ``func`` when that variable is not set. Times are in ps
and capacitances in fF, the units of the ASAP7 Liberty files. Each file sources
the grade fragment of its level, ``build/grade/LEVEL.sdc``, which
``flow/grade.tcl`` writes from the installed kit at build time.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period in ``func``
     - period in ``shift``
     - uncertainty (setup, hold)
   * - ``clk``
     - both
     - 1250
     - 10000
     - 35, 10
   * - ``hclk``
     - top
     - 2500
     - 10000
     - 75, 10

``scan_en`` is held low by case analysis in ``func`` and high in ``shift``, so
each mode times either the functional paths or the chains. The flow itself
releases that case analysis and gives ``scan_en`` an input delay of 40% of the
period, so that its buffer tree is built and the shift paths get hold repair
together with the functional ones. For setup, the flow gives the paths from
``scan_en`` and the paths into every scan input (``SI``) eight functional
periods, the length of the ``shift`` period. A scan input passes its flop's
multiplexer only while ``scan_en`` is high, which sign-off's ``func`` mode
excludes by case analysis, and sign-off's ``shift`` mode times these paths at
10 ns.

Where a top chain passes from ``clk`` flops to ``hclk`` flops, a lockup latch
(``DLLx1``, transparent while its clock is low) clocked by the last ``clk``
flop's clock stands between them. The flow gathers the 88 ``hclk`` flops at
the end of one chain, so the top has exactly one such latch.

In ``func`` the two clocks are asynchronous. In ``shift`` ``hclk`` has
``clk``'s period and edges, and the two are timed as one synchronous pair, so
that the path from the lockup latch to the first ``hclk`` flop is checked for
setup and hold.

Grade
-----

The grade fragment tightens the kit for the long-life grade. It never
loosens a limit that the kit's Liberty files already set. The script reads the
``max_transition`` values of the slow and fast cell views and of the macro
views, and writes the smaller of the kit's value and the grade's. It marks a
macro as typical-only when the kit holds a single view of it at the typical
voltage.

.. list-table::
   :header-rows: 1

   * - item
     - late
     - early
   * - cell delay
     - 1.10
     - 0.95
   * - net delay
     - 1.05
     - 0.95
   * - cell delay of typical-only SRAM views (``fakeram7_*``, ``fakeregfile_*``)
     - 1.15
     - 0.90

The late cell derate is 5% of on-chip variation plus 5% of aging. The SRAM
derate is the 10% that sign-off applies to a view that exists only at the
typical corner, plus the same 5% of aging. Maximum transition is 40 ps on clock
paths and 90 ps on data paths at every corner. The kit's smallest limit is
227 ps, so the grade values stand. The grade also writes the clock trunk layers
for the clock-tree stage, M5 and M6 in the partition and M6 and M7 at the top.

``make check-grade`` reads each level's netlist and constraint file in one
OpenROAD session per corner (slow, typical and fast), writes the constraints
back as the timer holds them, and fails unless every derate above, every SRAM
derate for each typical-only macro in the netlist and every transition limit is
present and at least as tight.

Top-level ports
---------------

The top-level budgets are the specification's. They are set against the mean
clock arrival at the registers (``at_mean_arrival``), with a
``BUFx4_ASAP7_75t_L`` driver on every input, clocks included, and 10 fF on every
output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
     - min
   * - ``idx_*``
     - ``clk``
     - 500
     - 0
   * - ``cfg_*``
     - ``hclk``
     - 1250
     - 0
   * - ``mem_*``
     - ``clk``
     - 650
     - 0
   * - ``pool_*``
     - ``clk``
     - 560
     - 0
   * - ``scan_in*``, ``scan_out*``
     - ``clk``; a ``scan_out`` whose chain ends on an ``hclk`` register,
       ``hclk``
     - 40% of the period in ``shift``, 10% in ``func``
     - 0

The scan ports are strobed only in ``shift`` mode, where the tester drives
both clocks at 10 ns and each side of a chain has 40% of that. In ``func``
mode ``scan_en`` is low, so a scan input reaches no register's data, and a
scan output carries the functional state of the register that ends its chain,
which the integration notes forbid sampling. ``func`` therefore gives the scan
ports a nominal 125 ps outside the block. They stay timed, so no exception is
needed, and sign-off asks for a positive outside delay on every port. With the
earlier 40% in ``func`` as well, a partition's chain output, which has the
partition's whole output budget, reached the top's ``scan_out`` port 390 um
away on the west edge 57 ps late (run 40, sign-off, ``scan_out[5]`` from
``u_part0/scan_out[1]``).

A scan output is strobed against the clock of the register that ends its
chain, found in the netlist as the SDC is read. One of the top's chains ends
on the AHB read-data register, an ``hclk`` flop. Against ``clk`` its output
counted as a crossing under the 1.25 ns bound between the two clocks, and
sign-off read -2.91 ns at ``scan_out[1]`` in ``shift`` mode in run 33; against
``hclk`` the same path on run 33's extracted wires has +5.76 ns in ``shift``
(a check of the constraint outside sign-off, not a sign-off run). In ``shift``
mode both clocks come from the tester.

Partition ports
---------------

The partition budgets are the project's own. They split one ``clk`` period
between the top and the partition and leave margin on both sides.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay, max
     - min
     - driver or load
   * - ``cmd_*``, ``rst_n``, ``part_id``
     - in
     - 650
     - 40
     - ``BUFx4_ASAP7_75t_L``
   * - ``sts_*``
     - out
     - 650
     - 0
     - 10 fF
   * - ``chain_in_*`` inputs, ``chain_out_ready``
     - in
     - 625
     - 40
     - ``BUFx4_ASAP7_75t_L``
   * - ``chain_out_*`` outputs, ``chain_in_ready``
     - out
     - 625
     - 0
     - 10 fF
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 40% of the period
     - 40, 0
     - as above

Derivation
~~~~~~~~~~

The figures below are from the slow LVT views with the grade's 1.10 derate.
A scan flop (``SDFHx1``) gives its output 78 ps after the clock. A
``BUFx4_ASAP7_75t_L`` that drives 60 um of M6 (10.6 fF) takes 54 ps, so a
repeated channel costs about 0.9 ps per um.

The command bus leaves the top's command register in the column and crosses
the central channel into the partition's input register in one cycle. The
partitions' ``cmd_`` pins lie 51 to 233 um east of the column's edge, and the
register a few tens of um inside it. At 300 um the top needs 78 ps for its
register, 270 ps of repeated wire and a further 50 ps for the offset between
the top's clock and the partition's mean arrival, 398 ps in all. The input
delay of 650 ps leaves the top about 250 ps of margin and the partition 565 ps
(the period less 650 ps and the setup uncertainty).
The status lines return the same distance into the top column, where the top
needs about 295 ps of its 650 ps.

The drain chain joins two partitions across the 12 um vertical channel. Both
ends are partitions, so one partition's output budget plus the channel must fit
in the next one's input delay. With 625 ps on each side, an output path may take
590 ps (1250 less 625 and 35), and 590 ps plus about 10 ps of channel is within
the 625 ps that the input side assumes.

The minimum input delay of 40 ps lies below the fast corner's clock-to-output
of a scan flop (41 ps with the early derate) with no wire at all, so it never
credits the partition with a hold margin that the top may not give. Output
minimum delays are zero, so a partition output may not change before the mean
clock arrival. Between two partitions these budgets do not close hold by
themselves, since the sender promises 0 ps and the receiver assumes 40 ps.
The drain chain's links are therefore held by the top's timing, which reads
both partitions' Liberty arcs, and by the flat timing of both levels. The
10 fF load is about 55 um of M6 channel wire with the next repeater's input.
The ``BUFx4_ASAP7_75t_L`` driver is the channel repeater.

After placement the partition used these parts of its budgets:

.. list-table::
   :header-rows: 1

   * - path inside the partition
     - used, ps
     - budget, ps
   * - ``cmd_fill_data`` to the fill register
     - 256
     - 565
   * - register to ``sts_token``
     - 139
     - 565
   * - ``chain_in_data`` to the ``chain_out`` register
     - 470
     - 590
   * - register to ``chain_in_ready``
     - 209
     - 590

``chain_in_data`` is not registered at the west edge. It runs through the
output skid buffer's multiplexer to the register at the east edge, across the
whole partition, so it is the partition's longest port path.

The timing views of the partition are written with ``timing_view`` set, which
drops the driving cells, because ``write_timing_model`` would otherwise add the
driver to every arc.

Hold margins
~~~~~~~~~~~~

Hold is read by three timers: the flow's, sign-off's and the flat timing of
both levels' netlists. The flow's last extraction and sign-off's are the same
file but for its date, and the two differ only on port paths, where the flow
picks another reference register for the budget and reads 2.5 ps worse
(run 40). Two further gaps set the margins.

.. list-table::
   :header-rows: 1

   * - gap
     - measured on run 40
     - margin
   * - global route estimate against the extraction
     - up to 14.1 ps optimistic, 4.4 ps at the median of 85 endpoints
     - the top repairs hold to 15 ps at its clock tree and global route
       stages, since it is not repaired after its detailed route. The
       partition repairs hold to 5 ps on its extraction in its ECO round,
       and the detailed route after that repair took 4.5 ps of it in run
       42 (+0.5 ps in sign-off). Its threshold swaps then work to 5 ps
       without a route. A 10 ps target put 467 endpoints under repair in
       run 43, and the incremental global route after it had not converged
       in an hour.
   * - a partition's timing model against the partition, at its input pins
     - up to 20.1 ps optimistic (section Model margins)
     - 21 ps of hold uncertainty at the partitions' clock pins, beside the
       clock's 10 ps

Model margins
~~~~~~~~~~~~~

The partition's timing model (``write_timing_model``) carries the
partition's clock and data delays without the grade's derates. Its setup and
hold constraints at the input pins therefore read better than the partition
itself, by about a tenth of the internal data path and a twentieth of the
internal clock latency. ``make check-model-margin`` measures the difference at
every input pin. It times the routed partition with its extraction and the
grade's derates, and the model behind a wrapper, both with an edge at the
clock pin, no uncertainty, no input delay and input transitions of 30 ps
(20 ps at the clock), and takes the requirement at each pin: the period less
the worst setup slack at the slow corner, and the negated worst hold slack at
the fast corner.

.. list-table::
   :header-rows: 1

   * - check
     - model optimistic by, worst pin
     - command bus pins
     - margin in the top's SDC
   * - setup, slow corner
     - 55.0 ps (``chain_in_valid``)
     - 16.3 to 33.1 ps
     - 56 ps
   * - hold, fast corner
     - 20.1 ps (``chain_in_data[89]``)
     - 8.2 to 13.7 ps
     - 21 ps

The figures are from the partition of run 61. The drain chain's inputs lead
the list because ``chain_in_data`` crosses the whole partition to its output
register. The top's SDC sets the checks clocked at the partitions' clock pins
to the clock's uncertainty plus these margins, 91 ps for setup and 31 ps for
hold. A pin's uncertainty replaces the clock's for both checks, so both are
set there. The check fails when a margin is smaller than the worst pin's
difference. The model's clock-to-output arcs are cell delays, which the
grade's global late derate already covers at the top.

With these margins, top run 63 (a first pass of detailed routing, chapter
Integration notes, section Open items) has no path into or out of a
partition among sign-off's worst setup paths at the slow corner, which end
at the top's own ``act_tag`` and ``read_id`` registers (-0.101 ns), nor
among its worst hold paths at the fast corner, whose worst is +7.7 ps at the
top's ``l2_set[5]``. The flat timing of both levels' netlists reads hold
+5.3 ps at the fast corner; its setup miss at the slow corner is the top's
own (-101.3 ps).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - the mode's static value of the scan enable
   * - ``set_max_delay -ignore_clock_latency 1250`` and
       ``set_false_path -hold`` between ``clk`` and ``hclk``; in ``shift``
       from the edge-triggered ``clk`` registers only
     - top
     - every crossing is a held request, acknowledge or data word behind a
       two-flop synchronizer. No chain runs through these paths. In
       ``shift`` the lockup latch is left out, so that its path into the
       ``hclk`` flops is timed
   * - ``set_max_delay -ignore_clock_latency 1250`` and
       ``set_false_path -hold`` from ``rst_n`` and ``hrst_n``
     - top
     - asynchronous assertion. ``hrst_n`` reaches only the clear pins of its
       reset synchronizer. ``rst_n`` reaches those of its synchronizer and of
       the top's registered reset copies, which take the synchronizer's
       output and so hold 0 on D and Q when their clear is released. A
       release therefore changes no register but the synchronizers' first
       stages, which their second stages resolve
   * - ``set_multicycle_path -setup 8 -hold 7`` from ``scan_en`` and to every
       ``SI`` pin (flow only)
     - both
     - these paths switch only in ``shift``, whose period is eight functional
       periods; sign-off holds ``scan_en`` constant in each mode and times the
       chains in ``shift``

What was run
------------

The partition constraints were read by the flow through placement and by
``make check-grade`` at all three corners. The top constraints were read by
the flow from the floorplan onward. Neither file has been read by sign-off
yet. The partition figures rest on typical-only SRAM views and a placed
database with ideal clocks, so they are estimates.
