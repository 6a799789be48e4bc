Runs
====

Placement runs of this flow, newest last in each level. Timing is at
placement with ideal clocks: setup at the slow corner and hold at the fast
corner, both with the grade's derates, the clock uncertainty and the scan flops
in. No run has been routed, so there is no DRC count yet. Overflow is the
global placer's final density overflow. Area is the placed cell area (cells,
taps and repair buffers) and the utilization of cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - area, um2 (utilization)
     - record
   * - 1
     - partition, 140.40 x 87.48 um
     - place
     - +0.044
     - 0
     - -0.017
     - 0.10
     - not routed
     - 3,116 (56.6%)
     - ``ebu_partition_size.rst``
   * - 2
     - partition, 149.04 x 89.64 um, ``scan_en`` released
     - place
     - -0.973
     - -584.98
     - -0.016
     - 0.10
     - not routed
     - 3,223 (52.8%)
     - ``ebu_partition_scan_enable.rst``
   * - 3
     - partition, fanout limit on ``scan_en``
     - place
     - +0.089
     - 0
     - -0.015
     - 0.10
     - not routed
     - 3,218 (52.8%)
     - ``ebu_partition_scan_enable.rst``
   * - 4
     - partition, RTL of 18,267 cells
     - place, views
     - +0.092
     - 0
     - -0.017
     - 0.10
     - not routed
     - 3,277 (53.2%)
     -
