Top placed with the current partitions
======================================

This run placed the base top on the RTL of commit 41646d9, on 4 threads, in 19 minutes. The partitions are abstracts of their own placed databases in the canonical build: the line bank of 5c04519 (later state write and raised budgets) and the tracker of 41646d9 with the 170 ps fill head budget. The abstracts were written from the placed databases one corner a session, since the flow's abstract stage now reads the final database, which neither partition has yet. The top's own RTL differs from the first run (``top-base-placed.rst``) only in the base revision's prefetch stream, which is now tied low.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Global placement, func mode
     - -160.3
     - -1,101
     - 13
   * - Legalized, after ``repair_design``
     - -182.4
     - -1,126
     -
   * - Placed, func mode
     - -48.0
     - -169.1
     - 4

.. code-block:: text

   func     -48.0 ps  lane_req_address[149] -> pass_issue.fresh_slot_1[0]/D
   func     -46.1 ps  lane_req_address[149] -> pass_issue.fresh_slot_1[1]/D
   func     -45.6 ps  lane_req_address[149] -> pass_issue.fresh_slot_1[2]/D
   slow  hold  worst slack     -0.6 ps, total negative slack       -8.5 ps
   fast  hold  worst slack     -5.5 ps, total negative slack    -1147.3 ps

The worst paths run from the lane address inputs into stage G's slot choice, as before. The bank's larger lookup share leaves G 80 ps less on the paths from the tracker's results to the banks, and the tracker's fill head budget asks the top to keep its head registers within 100 ps of the tracker's pins. Neither is among the failing endpoints. fabric_clk has 1.1 ns of slack and the bounded reset and crossing paths 325 ps.

The top has 45,850 standard cells, 12.1% of its rows, against 36,342 in the first run: the 150 ps slew limit of placement buffers the long strip routes. SLVT is 1.7%. With this database, sign-off's crossing check passes every listed crossing of the top (``signoff run --only crossings``, 7 of 8 items, the eighth being the pending row). The picture is ``pictures/vdb_top_base_placed.png``.
