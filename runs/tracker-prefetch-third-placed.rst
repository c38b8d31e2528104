Miss tracker, prefetch revision, placed retimed on the larger outline
=====================================================================

This run placed the prefetch tracker on the RTL of commit 453b7a0 on the same 122.80 x 122.85 um core as the base revision, on 4 threads, in the canonical build folder, in about 45 minutes. Synthesis gives 65,925 cells with 8,336 flops, 11.6% of them SLVT. The target script reads 52.1% utilization at freeze, within the 53% bound, and finds the outline and every pin identical to the base revision's.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells
     - Rows full
   * - Prefetch on 41646d9, trial on the 118.0 um square
     - -194.2
     - -123,760
     - 2,000
     - 71,042
     - 61.6%
   * - This run, before setup repair
     - -355.1
     - -206,983
     -
     -
     -
   * - This run, placed
     - -38.3
     - -6,250
     - 805
     - 72,715
     - 57.8%

.. code-block:: text

   func     -38.3 ps  a_prefetch_stride[7]/QN -> prefetch_engine.u_prefetch.u_multiplier.partial_high[31]/D
   func     -33.9 ps  bank0_tag_write_valid[1]/QN -> bank0_tag_write_valid[1]
   func     -33.7 ps  bank0_tag_write_tag[4]/QN -> bank0_tag_write_tag[4]
   slow  hold  worst slack    -10.8 ps, total negative slack    -2062.1 ps
   fast  hold  worst slack    -10.0 ps, total negative slack    -3128.8 ps

The worst path is the first stage of the pipelined length-times-stride multiplier, then the register-to-port command outputs that also lead in base. The one-cycle allocation loop is no longer among the worst paths. SLVT is 7.8% of the placed cells. The picture is ``pictures/vdb_miss_tracker_prefetch_placed.png``.
