Partition size after the first synthesis
========================================

The first synthesis of ``ebu_partition`` gave 17,916 cells (2,478 um2 of cells,
3,931 flops) against the estimate of 23,000. The flops are a third of the cell
area, mostly the drain buffer (four vectors of two 256-bit beats) and the held
values of the lanes. The floorplan was first built at the planned 140.40 by
87.48 um. After scan swap, repair and taps it read:

.. code-block:: text

   cell_area_um2 3116.1
   macro_area_um2 3562.3
   core_area_um2 11794.6
   utilization_pct 56.6

That is 4.6 points over the 52% target. The core has to hold 6,678 um2 at 52%,
which is 12,842 um2. The height is held by the column of an SRAM (42 um) over a
register file (33.6 um) with a lane band between them, and the top's two rows
and 12 um channel should stay near 190 um, so the width took the growth. The
die became 149.04 by 89.64 um (core 146.88 by 87.48 um, 324 rows), which keeps
the SRAM and pin grids (multiples of 2.16 um in y and 0.054 um in x).

.. list-table::
   :header-rows: 1

   * - die, um
     - core, um2
     - cells and taps, um2
     - utilization
   * - 140.40 x 87.48
     - 11,795
     - 3,116
     - 56.6%
   * - 149.04 x 89.64
     - 12,849
     - 3,218
     - 52.8%

The later RTL (18,267 cells at synthesis) reads 53.2%, within the floorplan
check's band of 50% to 54%. The top die grows with the partition, to 432 um
wide, mostly because of the top's own size (see the top's record).
