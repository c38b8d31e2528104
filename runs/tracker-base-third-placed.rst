Miss tracker, base revision, placed retimed on the larger outline
=================================================================

This run placed the base tracker on the RTL of commit 453b7a0 on its 122.80 x 122.85 um core (die 124.96 x 125.01 um, 15,085 um2), on 4 threads, in the canonical build folder: synthesis 6 minutes, global placement 13, the detail step with repair 11. Synthesis gives 60,721 cells with 8,024 flops, 13.5% of them SLVT, and the target script reads 48.9% utilization at freeze.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells
     - Rows full
   * - Base on 41646d9, 118.0 um square (``tracker-base-second-placed.rst``)
     - -85.1
     - -21,519
     - 1,023
     - 65,634
     - 57.7%
   * - This run, before setup repair
     - -223.1
     - -127,210
     -
     -
     -
   * - This run, placed
     - -36.9
     - -1,509
     - 243
     - 66,551
     - 54.1%

.. code-block:: text

   func     -36.9 ps  bank0_tag_write_valid[0]/QN -> bank0_tag_write_valid[0]
   func     -36.2 ps  bank0_tag_write_valid[1]/QN -> bank0_tag_write_valid[1]
   func     -33.7 ps  lookup_block$_SDFF_PN0_/QN -> lookup_block
   slow  hold  worst slack     -9.0 ps, total negative slack    -2003.7 ps
   fast  hold  worst slack     -9.9 ps, total negative slack    -3082.5 ps

The worst paths are now register-to-port paths on the bank commands and ``lookup_block``: a flop, an inverter and the output buffer, with 120 ps to reach the pin under the 850 ps output delay. SLVT is 7.9% of the placed cells. The picture is ``pictures/vdb_miss_tracker_base_placed.png``.
