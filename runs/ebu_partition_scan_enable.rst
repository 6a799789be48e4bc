Scan enable tree of the partition
=================================

With the partition at its corrected size, placement first missed badly:

.. code-block:: text

   setup_wns_ns -0.973
   setup_tns_ns -584.977

Every failing endpoint was an ``SE`` pin. The constraint file holds
``scan_en`` at 0 in ``func``, and ``repair_design`` leaves a constant net
alone, so the run before had left one net driving 3,931 scan enables with an
18 ns transition. Releasing the case analysis in the flow (with an input delay
of 40% of the period) let ``repair_design`` mend the slew, but it did so with a
chain of 50 buffers, each feeding the next and a few sinks:

.. code-block:: text

   500.00  500.00 v input external delay
   ...      29.57  531.88 v wire8374/Y (BUFx6f_ASAP7_75t_L)
   ...      31.70  563.58 v load_slew8372/Y (BUFx6f_ASAP7_75t_L)
   ...
   ...      35.23 2135.32 v load_slew8152/Y (BUFx4f_ASAP7_75t_L)
            0.97 2136.29 v chain_out_data[231]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)

A fanout limit of 40 on the ``scan_en`` port alone turns the same repair into a
buffer tree and leaves every other net as it was. A limit on the whole design
(16) built the tree too, but added 1,254 buffers elsewhere and cost 80 ps. In
the same run the register-file write masks, tied to 1 for four lanes, were
found on one ``TIEHI`` cell (128 loads, 722 ps transition). Synthesis now gives
each constant its own tie cell.

.. list-table::
   :header-rows: 1

   * - flow
     - setup WNS, ns
     - TNS, ns
     - slew violations after placement
   * - scan enable released, no fanout limit
     - -0.973
     - -584.98
     - 128 (write masks)
   * - fanout limit 40 on ``scan_en``, one tie cell a constant
     - +0.089
     - 0
     - 2 (``scan_out``)

The two ``scan_out`` ports that were left (125 ps) were each driven across
85 um from the last flop of an outer chain by one large buffer. A maximum wire
length of 60 um in ``repair_design``, and a second repair after legalization,
cleared them. The hold check of the SRAM inputs (50 ps in the macro view)
remains at -17 ps with ideal clocks and is left to the clock-tree stage.
