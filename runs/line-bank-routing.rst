Line bank through the clock tree and into routing
=================================================

This run took the placed line bank of ``line-bank-second-placed.rst`` (RTL 5c04519) through the clock tree and routing, with the flow scripts of commit a5f13bc, on 4 threads, in the canonical build folder. The clock tree took 5 minutes and global routing with its repair about 10. Detailed routing had not converged when this record was written, so there is no final database and no GDS.

Clock tree
----------

The ten SRAM clock pins were taken off the clock net before the tree was built, and each was hung on its own copy of the nearest leaf buffer, between 5 and 39 um from the SRAM's clock pin. The tree uses ``BUFx12`` and clusters its sinks.

.. code-block:: text

   core_clk     slow  min   196.3  mean   248.2  max   292.9  setup skew  221.7  hold skew  138.4
   core_clk     fast  min   115.5  mean   147.5  max   177.7  setup skew  146.8  hold skew   82.2

.. list-table::
   :header-rows: 1

   * - Point, func mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - Placed, ideal clock
     - -20.1
     - -69
     - -25.4
     - -34.8
   * - Tree built
     - -32.0
     - -397
     - -83.1
     - -70.1
   * - After setup and hold repair
     - -3.1
     - -3
     - -51.2
     - -49.8
   * - Global route, after its repair
     - -33.5
     - -1,653
     - -52.6
     - -44.8

Setup is met within 4 ps after the tree. Hold repair found 897 failing endpoints and inserted only 3 buffers at the tree and 20 at global route, because the failing paths are the input ports' short paths into the SRAM pins (``element_*`` to ``wd_in``, ``lookup_line`` to the tag SRAMs' ``addr_in``) and into ``registered_store_column``, whose long paths through the same cells are at the setup limit. The inputs' minimum delay is 0 at the mean clock arrival, the SRAMs need 50 ps of hold, and their clocks arrive up to 45 ps after the mean. A realistic minimum delay from the tracker's registers, or an SRAM clock nearer the mean, is the next step.

Routing
-------

Global routing on M2 to M6 overflowed with the platform's layer adjustment of 0.25 and passed with 0.15: M3 is 62% used, M5 49%, M2 33%, M4 29% and M6 12%, over 539,771 um of wire.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34435.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0   2049      0   1035      0    360      0     91      0      7
   Metal Spacing       21   1022      0   2121      0    310      0    121      0     28
   Short                0   3735    252   2072     26    599     32    348      7     46
   eolKeepOut           0   9870      0   3326      0   1945      0    495      0     30

The first pass of detailed routing took 39 minutes and left 34,435 markers, mostly end-of-line keep-outs and shorts on M2 and M3. The second pass was at 20,275 at 80% when this record was written. The cells stand in dense clusters in the channel between the SRAM columns (picture of ``line-bank-second-placed.rst``), and the markers were not yet located. The lower layer adjustment that global routing needed also lets it promise more of M2 and M3 than detailed routing can use. Not done: the detailed route's end, fill, GDS, the final abstracts and the whole sign-off run.
