Line bank placed with the later state write and the raised budgets
==================================================================

This run placed the line bank on the RTL of commit 5c04519, on 4 threads, in 16 minutes from synthesis to the placed checks. Three changes separate it from the first placed run (``line-bank-placed.rst``).

- The allocate, fill and store commands are captured at edge 4 and written into the per-line state at edge 5, and each lookup returns the state's next value through a bypass. The victim's dirty mask is read a cycle later from registered state. The 3,300 state and candidate endpoints that failed before are gone, and synthesis gives 26,471 cells (28,291 before) with 4,665 flops.
- The bank's shares of the three unregistered boundary paths are 80 to 90 ps larger (commands input delay 510, lookup input 680, lookup outputs 450), out of the time kept for skew between the levels' clock trees (constraints document, Unregistered boundary paths).
- Placement repairs slew to 150 ps before setup repair, so weak gates such as ``OAI211xp5`` are buffered at the driver rather than left to drive the route to the SRAM pins.

A trial of the first two changes alone with the old budgets, in a separate build, ended at -86.0 ps with 711 failing endpoints, all on the port-budget paths.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells
     - Utilization
   * - First placed run, RTL 84851aa
     - -82.6
     - -147,151
     - 3,843
     - 35,618
     - 57.5%
   * - This run, before setup repair
     - -171.7
     - -8,948
     -
     -
     -
   * - This run, placed
     - -20.1
     - -68.6
     - 15
     - 29,910
     - 55.3%

.. code-block:: text

   func     -20.1 ps  line_state.lookup_reads[1].line[62]/QN -> lookup_state_stream[4]
   func     -15.5 ps  line_state.lookup_reads[1].line[62]/QN -> lookup_state_stream[5]
   func     -11.6 ps  line_state.lookup_reads[0].line[22]/QN -> lookup_state_stream[1]
   slow  hold  worst slack    -25.4 ps, total negative slack    -1529.9 ps
   fast  hold  worst slack    -34.8 ps, total negative slack    -3502.4 ps

The worst paths are now the stream bits of the lookup state, read from registered line addresses through the state multiplexers to the north pins. SLVT is 6.7% of the standard cells. Hold is not repaired before the clock tree. The picture is ``pictures/vdb_line_bank_base_placed.png``.
