Base revision rebuilt again, and the top's whole sign-off run
=============================================================

The machine was replaced again, and its build folder with it. Every level of the base revision was built once more by make from the committed files of commit 0726d3b, whose flow is that of af0bca6, on an empty build folder. Every stage figure below equals the one in ``runs/rebuild-base.rst`` to the last digit, though the partitions ran on 7 threads in place of 6: synthesis, placement, the tree, repair and the router repeat exactly. This machine is about twice as fast: the line bank's route stage took 2,520 s where it had taken 5,445 s.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s): synthesis, global and detailed placement, tree, route, final
     - Flow estimate after the final stage: setup / hold slow / hold fast (ps)
     - Router markers
   * - ``vdb_line_bank``
     - 50, 125, 281, 194, 2,520, 130
     - -68.6 / -12.4 / -35.8
     - 1 after eight iterations
   * - ``vdb_miss_tracker`` (base)
     - 216, 541, 401, 293, 2,311, 192
     - -151.9 / -27.5 / -24.0
     - 40,955 after one iteration

Whole sign-off runs with ``--record`` at 0726d3b (``signoff run signoff/LEVEL.toml -j 3 --record``, side by side, about 45 minutes each) give the verdicts and figures of ``runs/rebuild-base.rst`` unchanged:

- ``vdb_line_bank``: SIGNOFF OPEN, 24 passed; open routing and lvs (the short between VDD and ``_09545_`` on M3), and slack (setup -69.2 ps, output setup -46.5 ps, hold -12.4 ps slow, -27.1 ps typical, -36.1 ps fast).
- ``vdb_miss_tracker-base``: SIGNOFF OPEN, 21 passed; open routing (9,152 shorts in the trace), drc (674 markers in 12 rules), lvs (2,475 shorts), slack (setup -151.9 ps, hold -28.2 ps) and electrical (20 pins at up to 363.5 ps).

Own checks on these layouts: ``make targets-vdb_line_bank`` and ``targets-vdb_miss_tracker`` meet their targets (utilization at freeze 52.6% and 49.5%, SLVT 12.5% and 10.6%), and ``make scan-sim-vdb_line_bank`` and ``scan-sim-vdb_miss_tracker`` shift 256 bits through each of the 12 and 24 chains with all matching.

A tracker with more routing iterations (stopped)
------------------------------------------------

To learn whether the tracker's detailed route converges with more iterations, a copy of its saved global route was routed again in a folder of its own (``ROUTE_DETAIL_ONLY=1``, ``DROUTE_END_ITER=7``, 5 threads). Iteration 0 took 39 minutes and ended with 52,348 violations. Iteration 1 had reached 60% in 35 minutes, still at 40,777 violations, when the run was stopped: it held 21.8 GB, and the top's LVS, which on the second top had used about 28 GB of swap beside the 47 GB of memory, was about to start. Whether the tracker converges is therefore still open; the line bank's count fell from 17,995 to 5,479 in its second iteration.

The top on the partitions' tree views (not used)
------------------------------------------------

While the partitions routed, a top was built in the main build folder on views written from the partitions' tree databases (``ABSTRACT_SOURCE=cts``), as a fallback in case the top on the final views could not reach sign-off in the session. Its tree and repair repeat the trial of ``runs/rebuild-base.rst`` (setup -36.3 ps, hold -112.8 ps slow and -73.3 ps fast after the tree; -89.1 ps, -108.9 ps and -70.2 ps after setup repair at global route). Its route stage took 4,031 s on 8 threads, 36 minutes of it in the single detailed iteration, and left 47,635 router markers. The partitions were final before that route ended, so the top below was built on their final views by the default flow, and this one went no further.

The top on the final views
--------------------------

Once the partitions' final views were written (each corner in a session of its own, both LEFs byte for byte those of the tree views), ``make final-vdb_top`` ran from synthesis in a worktree of the same commit whose build folder linked to the partitions' builds, on 6 threads to the tree and 8 after it. Its database was then moved into the main build folder for sign-off.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, flow estimate
     - Time (s)
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
   * - Synthesis, floorplan, power grid
     - 44, 18, 201
     - n/a
     - n/a
   * - Global and detailed placement
     - 526, 95
     - n/a
     - n/a
   * - Tree and its repair
     - 495
     - -75.4 / -4,530
     - -71.2 / -52.5
   * - Global route (no overflow), after setup repair
     - in the route stage
     - -105.9 / -4,386
     - -73.5 / -117.3
   * - Detailed route, one iteration: 46,605 markers
     - 4,059 for the whole route stage
     - n/a
     - n/a
   * - Final (fill, GDS, extraction)
     - 502
     - -150.2 / -47,533
     - -67.5 / -98.1

These equal the figures of ``runs/rebuild-base.rst``. The layout picture is ``pictures/vdb_top_base_rebuilt_routed.png``: the filler cells cover the whole strip above the partitions.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/vdb_top.toml -j 10 --record`` at 0726d3b, with the partitions' runs above in the build folder and a 64 GB swap file beside the 47 GB of memory. The pending rows of the top had first been reworded; those of ir, clocks and electrical could not be known before the run, and an ``--only ir,clocks,electrical`` run in a folder of its own was started beside it to catch a row with nothing under it early. Every such row had a miss under it, and that run was stopped.

The run ended **SIGNOFF OPEN** after 3,944 s, with 21 checks passed: lock, size, placement, structure, design, crossings, equiv, bench, grid, coverage, rtl, gatesim, parasitics, power (322.4 mW), corners, macros, mutants, exceptions, constrained, sdc and goals. Open, each under its row in ``signoff/pending``: routing, ir, drc, lvs, slack, clocks, electrical and levels. It is the first whole run of a top with a verdict: LVS took 1,804 s and DRC 3,944 s on 9 KLayout processes, and the swap file was barely touched, since nothing else large ran beside them.

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuilt top (this run)
     - Second top (``runs/top-base-third.rst``)
   * - slack, setup, slow corner
     - -204.0 ps (``scan_in[68]`` to ``u_line_bank_3/scan_in[8]``), 1,234 of 26,486 endpoints, TNS -49.3 ns; the typical corner -39.1 ps on 3 endpoints
     - -466.0 ps on the same kind of path, 2,058 endpoints
   * - slack, output setup
     - -399.7 ps slow (``u_line_bank_3/scan_out[4]`` to ``scan_out[64]``, 47 endpoints), -149.0 ps typical
     - -400.4 ps
   * - slack, hold
     - -68.5 ps slow (``lane_req_address[70]`` to ``fresh_line[58]``, 631 endpoints), -80.0 ps typical and -98.1 ps fast (``u_line_bank_1/victim_data[241]`` to ``writeback_buffer.place_data[1777]``, 2,398 endpoints)
     - -357.5 / -357.5 / -358.4 ps
   * - clocks
     - port skew 80.3 ps slow (``writeback_buffer.read_line[3]``, 76 of 5,948 port registers over 50 ps), 67.8 ps typical, 59.9 ps fast; clock slew 231.7 ps at the typical corner on 43 of 10,972 clock pins (``writeback_buffer.place_data[1781]``)
     - port skew 130 ps on 3,186 registers; clock slew 655.9 ps on 967 pins
   * - electrical
     - 1,505 pins over the 320 ps slew limit at the slow corner, 571 typical, 352 fast; worst ``place31801/A`` at 513.8 ps. The scan port buffer item passes
     - 3,078 pins, worst 665.6 ps on a clock pin
   * - ir
     - VDD 2.06% (14.4 mV, inside ``u_line_bank_1``), VSS 1.99% (13.9 mV, inside ``u_line_bank_0``), with ideal supplies at the top's 54 and 55 M9 pin shapes
     - 2.78% and 2.68%
   * - lvs
     - 2,043 shorts, one joining VDD, VSS and two signal nets (the partitions traced to their pins)
     - 2,201 shorts
   * - routing
     - 63,953 markers in 39 of 43 items (12,846 end-of-line keep-outs on M2, 7,955 shorts on M2, 4,940 on M4), 15,662 shorts in the trace
     - not ended
   * - drc
     - 11,351 markers in 20 rules on the 408 windows drawn out of 2,040 (3,708 M4 bends, 3,130 and 2,290 M4 spacing, 819 V4 spacing)
     - 139 of 408 windows done
   * - levels
     - both partitions' runs end SIGNOFF OPEN
     - not ended
   * - mutants
     - pass: 28 of 30 caught (one more proved equivalent) and 17 of 20 control mutants; survivors 14, 18, 101, 102 and 105 (below)
     - pass

The run's setup figure and the flow's (-150.2 ps) differ in what they time. The worst func-mode setup endpoints at sign-off are the scan inputs into ``u_line_bank_3`` and its scan outputs, which the port budgets time in func mode against ``core_clk`` and ``fabric_clk``; the flow's own report leaves ``scan_en`` free. The leaf cuts and gate copies of commit af0bca6 took the clock slew misses from 967 pins to 43 and the worst hold from -358 ps to -98 ps.

Own checks of the top
---------------------

- ``make targets-vdb_top``: utilization 51.4% at freeze and 53.3% placed, 28 chains of all 10,972 flops, 3,392 of 60,069 cells SLVT (5.6%), 24 buses in pin order. On placement parasitics the top's 10,883 registers are clocked from 597.4 to 816.2 ps (mean 699.1 ps), and each partition's flops, from its pin's arrival plus its view's insertion, 5.3 ps (tracker) to 38.9 ps (``u_line_bank_2``) from that mean. Targets met.
- ``make scan-sim-vdb_top``: 100 chains through the top and the five partitions, 37,657 flops, 256 bits a chain, all matching (268 s).
- ``make flat-timing`` on sign-off's SS and FF extractions of all three levels (348 s and 319 s): it fails, as it should while timing is missed. Slow corner: setup -224.4 ps (``u_line_bank_3``'s inputs), hold -105.8 ps. Fast corner: setup +56.1 ps, hold -99.2 ps (``u_line_bank_1``'s outputs). On the routes' parasitics the top's registers are clocked at 622.1 to 857.7 ps (mean 721.1 ps) at the slow corner, and the partitions' flops 7.4 ps (``u_line_bank_2``) to 82.5 ps (``u_line_bank_1``) before that mean.

Surviving mutants
-----------------

The mutant check passes at every level, but the bench lets these mutants through, and each still needs a case that catches it. They are listed here as a weakness of the bench, not waived:

- Top: 14 (the enable of ``u_line_bank_3.read_slots[0]``'s clock gate stuck at 1), 18 (bit 4 of ``~head`` in the tracker's places stuck at 1), 101 (``u_free_list.later_valid`` stuck at 0), 102 (the AHB subordinate's ``launch`` stuck at 1 as the condition of its address capture), 105 (``fill_entry_sent`` stuck at 0 in the tracker).
- Line bank: 6 and 26 (``store_any`` slot line bits in ``vdb_bank_line_state``), 27 (``read_valid[3]`` stuck at 1).
- Tracker: 2, 17 and 23 (entry numbers in the tag write's ``bus_onehot`` and ``same_entry``), 25 (``fill_rows[6]`` in ``row_below``), 91 and 92 (``entry_load_mask`` in ``over_batch``).

What stays open at the top
--------------------------

- Routing: one detailed iteration leaves 46,605 markers. The tracker needs more iterations too, and the stopped trial above did not settle whether they converge.
- Hold: there is no hold repair after global route at the top, and 2,398 endpoints miss at the fast corner.
- The scan ports of ``u_line_bank_3`` in func mode carry the worst setup and output setup misses.
- IR: the drop lies inside the line banks, whose own grids end on M6.

CI trial of commit 4710b4a on a clean clone with an empty HOME: all 14 jobs passed in 17 min 12 s.
