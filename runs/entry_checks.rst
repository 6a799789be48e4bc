Entry checks seen failing
=========================

Each of the flow's own checks was run once on a deliberately broken copy of its
input, outside the repository, to see it fail. The broken copies were made
from the partition's build of this session. None of them is kept.

Grade
-----

The grade fragment was edited to a late cell derate of 1.05 and the early
derate of ``fakeregfile_128x64`` was deleted. ``flow/check_grade.tcl`` at the
slow corner then gave (exit 1):

.. code-block:: text

   check_grade: slow MISSING late cell_delay derate 1.10
   check_grade: slow MISSING early cell_delay derate 0.90 on fakeregfile_128x64
   Error: check_grade.tcl, 93 check_grade: 2 missing at the slow corner

Flow through global placement
-----------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - stage that stopped
     - the tool's lines
   * - ``get_ports {sts_* sts_parity}`` in the constraints
     - global placement, on reading the constraints
     - ``[WARNING STA-0366] port 'sts_parity' not found.``
       ``Error: gpl.tcl, 5 constraints: 1 names in flow/sdc/ebu_partition.sdc match nothing``
   * - output delays of ``sts_*`` deleted
     - global placement, after stitching
     - ``unconstrained output_delay: sts_error`` (8 ports),
       ``unconstrained endpoints: sts_error``
   * - ``u_slice.g_sram[3]`` moved 2 um onto ``u_slice.g_sram[2]``
     - global placement
     - ``macro u_slice.g_sram\[3\].u_sram.u_macro is off the site grid``,
       ``... overlaps u_slice.g_sram\[2\].u_sram.u_macro``,
       ``Error: gpl.tcl, 17 check: 2 illegal macros``
   * - SRAM macro grid left out of the power grid
     - power grid
     - ``[WARNING PSM-0038] Unconnected shape on net VDD ... layer: M4``,
       ``[ERROR PSM-0069] Check connectivity failed on VDD.``

A supply pin that was merely disconnected in the database did not fail: the
stage's ``global_connect`` joined it again, as it should. The check of supply
pins against their nets did catch the buffers that timing-driven placement had
added before ``global_connect`` was placed after it (2,670 pins in the first
run on a test netlist).

Floorplan
---------

In a copy of the placed partition, ``u_slice.g_sram[2]`` was turned to R0 (its
pins away from its pair) and the ``sts_valid`` pin was moved to the north edge.
``tests/check_floorplan.tcl`` gave (exit 1):

.. code-block:: text

   check_floorplan: FAIL macro keep-outs: 23 cells within 1.0 um of a macro
   check_floorplan: FAIL pin channel u_slice.g_sram\[2\].u_sram.u_macro: pins facing 0, width -1.93 um, 0 cells inside
   check_floorplan: FAIL pin edges: 1 off their edge {sts_valid (north)}
   Error: check_floorplan.tcl, 266 check_floorplan: 3 failed

The orientation items alone did not fail, since R0 is allowed for a data SRAM.
The pair check is what holds each lane's SRAMs facing each other.
