Mended RTL: both trackers routed and signed off
===============================================

Both revisions of ``vdb_miss_tracker`` on the RTL of commit 8f36c1c, with the flow and constraints of commit 1b5e945, were detail-routed from the global routes saved in the round of ``rtl-mends-handshake-counters.rst``, taken through the final stage and their three timing views, and given a whole ``signoff run --record``. The stamps of every stage before the route matched their inputs, so make restarted each level at its detailed route (``make route-vdb_miss_tracker REVISION=... NUM_THREADS=7 ROUTE_DETAIL_ONLY=1``). The two routes ran side by side on 7 threads each, and nothing else ran beside them.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Markers after each detailed iteration
     - Minutes for each iteration
     - Route stage
     - Peak memory
   * - base
     - 40,559 / 11,200 / 9,874 / 744 / 127 / 79 / 15 / 10
     - 56 / 74 / 76 / 47 / 15 / 7 / 24 / 8
     - 18,793 s
     - 23.5 GB
   * - prefetch
     - 42,389 / 12,153 / 10,871 / 813 / 89 / 17 / 13 / 13
     - 55 / 73 / 73 / 47 / 12 / 7 / 2 / 1
     - 16,613 s
     - 24.9 GB

The base counts repeat those of the stopped route of ``mended-rtl-routing.rst`` iteration by iteration, where that route had got to. Together the two routes held about 46 GB of the 47 GB of memory and put about 1 GB in swap. Each of the first three iterations took about 1.5 times as long as the same iteration of a tracker routed alone on 6 threads (37, 47 and 54 minutes in ``tracker-routability.rst``), so two routes side by side did the work of the two in about two thirds of the time of one after the other. Neither route reported an antenna violation or an unrouted net.

Final stage
-----------

The final stage took 466 s (base) and 358 s (prefetch), and each corner's timing view 144 to 231 s, one corner a session. The final stage's own estimate, func mode, parasitics extracted with the platform's rules:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup slow WNS, TNS
     - Hold slow, fast
     - Clock arrival at the registers, slow (min / mean / max)
   * - base
     - -71.1 ps, -30.6 ns
     - -13.6 ps, -17.9 ps
     - 213.7 / 273.8 / 339.0 ps
   * - prefetch
     - -84.5 ps, -43.1 ns
     - -11.3 ps, -15.0 ps
     - 185.4 / 253.6 / 317.8 ps

Both worst setup paths end at the A-stage match registers (``a_match_bank``): the base's starts at ``pass_line[20]``, 270 ps after the clock's mean by the port budget, and runs through the line compare's fan-out buffers and a NOR5 with a 270.6 ps output slew into the bank select. Hold misses at every corner lie on the bank lookup inputs into the A-stage state registers (``bank2_lookup_state_tag`` to ``a_state_tag``), the window listed as open in ``tracker-closure.rst``, whose setup and hold together need more than the present boundary budget gives.

Sign-off
--------

``signoff run signoff/vdb_miss_tracker.toml -D revision=REV --record -j 7``, side by side, base 41 minutes and prefetch 50 minutes (the prefetch run began while the base final stage and views were being written):

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - prefetch
   * - verdict
     - FAIL: 22 passed; failed clocks and electrical; open routing, lvs, slack
     - FAIL: 21 passed; failed structure, clocks and electrical; open routing, lvs, slack
   * - setup, slow / typical / fast
     - -70.8 ps (1,275 endpoints) / -15.3 ps / met
     - -84.4 ps (1,706 endpoints) / -20.0 ps / -0.9 ps
   * - output setup, slow
     - met
     - -17.4 ps (``bank1_tag_write_valid[0]``, 29 endpoints)
   * - hold, slow / typical / fast
     - -13.8 / -14.5 / -17.7 ps (117 to 252 endpoints)
     - -12.1 / -11.3 / -14.5 ps (135 to 244 endpoints)
   * - router markers in sign-off's list
     - 9: one M3 short, four cut spacing markers, four M3 spacing markers to VDD and VSS
     - 13: ten shorts on M2 to M4, one V2 cut short, two M3 spacing markers
   * - LVS (metal traced to the cells' pins)
     - 1 short, net16291 to net16319
     - 6 shorts, one of them VDD to net18757
   * - slew and capacitance
     - 0 pins over (worst 298.1 ps against 320 ps)
     - 0 pins over (worst 286.8 ps)
   * - clock slew, port skew
     - 45.6 ps (limit 60), port skew 35.2 ps slow (limit 50)
     - 46.6 ps, 30.5 ps
   * - IR drop, VDD / VSS
     - 0.38% / 0.39%
     - 0.30% / 0.26%
   * - power, ``test=workload``, typical
     - 14.23 mW
     - 15.54 mW
   * - DRC (the kit's deck, 36 of 169 windows)
     - passes
     - passes
   * - bench, coverage
     - 15 items; lines 100%, branches 98.2%
     - 15 items; lines 100%, branches 99.6%
   * - mutants, all / control
     - 27 of 30, 19 of 20 (survivors 2, 17, 23, 91)
     - 26 of 30, 18 of 20 (survivors 2, 4, 19, 26, 91, 92)
   * - gate-level simulation, equivalence, RTL proof
     - pass
     - pass
   * - utilization, cells
     - 55.7%, 67,865 placed (60,080 after synthesis)
     - 60.1%, 74,995 placed (65,371 after synthesis)

The three failed checks came from the pending list and the configuration, not from the layouts. Slew, capacitance, clock slew and port skew now pass in both revisions, so the pending rows for the tracker's electrical and clocks checks had nothing left to fail under and were removed. The prefetch revision drives and reads every prefetch port, so the base revision's ``[[allow]]`` entries for constant outputs and unread inputs matched no finding there. They now sit in a file that the tracker's configuration includes only for the base revision (``signoff/vdb_miss_tracker_base.toml``). The routing, LVS and slack rows were rewritten per revision with the figures above. With these changes ``signoff run signoff/vdb_miss_tracker.toml -D revision=REV --only lock,structure,electrical,clocks`` passes all four checks in both revisions (structure 7 of 7 base and 6 of 6 prefetch, electrical 13 of 13, clocks 10 of 10), so the failed checks of the whole runs are accounted for. No whole run was made after the change, so SIGNOFF OPEN is expected from the next one but not yet recorded.

In the prefetch draw of mutants, survivors 2, 19, 26 and 91 are the same changes as the base draw's 2, 17, 23 and 91 (the tag write selection and one entry's over-batch flag). Survivors 4 and 92 are new: bits 26 and 33 of ``reach`` stuck at 0 in the prefetch engine's distance (``rtl/vdb_tracker_prefetch.sv``). They are listed in ``tb/README.rst``, with no better test yet.

Tops on the trackers' final views, placed
-----------------------------------------

With the trackers' and the line bank's views written from their final databases, both tops were started again from the floorplan (``make route-vdb_top REVISION=REV NUM_THREADS=7``, side by side) near the end of this round. The line bank's views had last been written from its tree database, so make wrote them again from its final database first. After detailed placement, with an ideal clock, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup WNS, TNS after placement
     - On the tree views (``mended-rtl-routing.rst``, ``rtl-mends-handshake-counters.rst``)
   * - base
     - -175.6 ps, -54.1 ns
     - +20.7 ps
   * - prefetch
     - +21.9 ps, 0
     - -6.1 ps

The prefetch top placed its own cells in a compact band above the tracker and the inner banks, as before (``pictures/vdb_top_prefetch_mended_final_views_placed.png``). The base top spread them evenly over the whole strip (``pictures/vdb_top_base_mended_final_views_placed.png``). Its worst path, from ``writeback_buffer.order_head[2]`` to ``mem_wb_data[309]``, crosses the strip through about 30 wire buffers, and setup repair stopped at -175.6 ps. Both global placements ran their routability passes to the end without reaching the target and went back to their least congested iteration. Why the base one ended spread out was not traced. Both runs were still in the clock tree stage when this record was written.

Not reached
-----------

Both tops on these final views beyond the clock tree stage, the cause of the base top's spread placement, their detailed routes, final stages and sign-off, and the prefetch top's -217.4 ps path on the prefetch line compare (``mended-rtl-routing.rst``). The 9 and 13 router markers and the LVS shorts were not repaired: the ECO stage was not run on these routes.
