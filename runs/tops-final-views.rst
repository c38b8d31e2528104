Mended RTL: tops on the partitions' final views
===============================================

Both revisions of ``vdb_top`` on the RTL of commit 8f36c1c, placed, clocked and routed on the line bank's and the trackers' final views. The trackers' whole sign-off runs were made again after the changes to their configuration in ``trackers-mended-routed.rst``.

Trackers signed off again
-------------------------

``signoff run signoff/vdb_miss_tracker.toml -D revision=REV --record -j 4``, both revisions side by side with the tops' placement and global routes, on the bench of commit c696248:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Time
     - Mutants, all / control
   * - base
     - SIGNOFF OPEN: 24 passed; open routing, lvs, slack
     - 3,110 s to the last check
     - 27 of 30, 19 of 20 (survivors 2, 17, 23, 91)
   * - prefetch
     - SIGNOFF OPEN: 24 passed; open routing, lvs, slack
     - 3,616 s to the last check
     - 27 of 30, 18 of 20 (survivors 2, 19, 26, 91, 102)

Every figure written to ``runs/signoff.csv`` came out as in the runs of ``trackers-mended-routed.rst``, so the file did not change. The bench's new prefetch cases (a short negative stride, and a span of 2^32 bytes) catch the distance mutants 4 and 92. Mutant 102, ``place_ok[0]`` stuck at 0 in the prefetch line's allocation (``rtl/vdb_miss_tracker.sv``), was caught in the earlier draw and survives this one. The earlier draw had caught it only by chance: a case there happened to prefetch into an even set whose victim held a random store, and the new cases changed the shared random sequence and the stream's region. A case added in commit e5515e7 makes every prefetched set hold stored lines of a released stream and expects each prefetch to be requested with one victim of its set written back. On that bench, ``signoff run --only lock,design,bench,mutants`` (``--out`` of its own, ``-j 2``) gives 27 of 30 and 19 of 20 in both revisions, with survivors 2, 17, 23 and 91 (base) and the same changes as 2, 19, 26 and 91 (prefetch), in 887 and 904 s. The line bank's draw on the same bench keeps 29 of 30 and 20 of 20 (survivor 27, 490 s), and the top's, run by the CI trial of commit 3e1c898, 29 of 30 and 18 of 20 (survivors 13, 102 and 105).

Base top placement
------------------

With the partitions' final views, the base top had placed at -175.6 ps with its cells spread evenly over the strip (``trackers-mended-routed.rst``). The global placement logs of the two revisions follow the same course: both run the routability passes to the end, go back to their least congested iteration, and run the second timing-driven pass at overflow 0.195 with the wirelength near 1.78 m. The prefetch placement then diverged and went back to its snapshot at overflow 0.194. The base placement went on to the placer's target of 0.1, and its last 45 iterations doubled the wirelength::

     1380 |   0.1829 |  1.779391e+06 |   -0.86% |  8.12e-06 |
     1400 |   0.1477 |  2.034475e+06 |   +4.33% |  1.72e-05 |
     1421 |   0.0944 |  3.391358e+06 |          |  3.50e-05 |
    worst slack max -1511.10

The top's cells take about a tenth of the strip, and the filler cells pushed them apart until the density target was met everywhere. The top's global placement now stops at overflow 0.19 (``flow/place_vdb_top.tcl``, which adds the option to the placer command of ``flow/place.tcl``, so that the partitions' stages keep their inputs). Detailed placement legalizes such a placement without trouble in a strip this empty, as the prefetch top had shown.

.. list-table::
   :header-rows: 1

   * - Base top
     - Global placement ends
     - Setup after global placement
     - Setup after detailed placement
     - After the tree (setup, hold slow / fast)
   * - overflow target 0.1
     - iteration 1421, overflow 0.094, 3.39 m
     - -1,511 ps
     - -175.6 ps, TNS -54.1 ns
     - not reached
   * - overflow target 0.19
     - iteration 1380, overflow 0.183, 1.78 m
     - -82.9 ps
     - +20.4 ps
     - -31.3 ps (TNS -0.13 ns), -10.8 / -4.2 ps

The placed picture is ``pictures/vdb_top_base_overflow019_placed.png``. The prefetch top was placed and clocked with the flow of commit ceab077, before this change, and was not placed again: its placement had stopped at overflow 0.194 by the divergence, so the new target would stop it at nearly the same point. Its stamps now differ from the committed flow, so the next make of the prefetch top places it again.

Global route
------------

``make route-vdb_top REVISION=REV NUM_THREADS=7``. Figures at the slow corner with parasitics estimated from the global routes, after the flow's repair:

.. list-table::
   :header-rows: 1

   * - Revision
     - Overflow
     - Setup before repair
     - After setup repair
     - Hold before repair, slow / fast
     - After hold repair (setup, hold slow / fast)
   * - base
     - 0
     - -192.4 ps
     - -129.2 ps (49 endpoints)
     - -136.7 / -164.9 ps (3,425 endpoints)
     - -129.8 ps (TNS -3.70 ns), +5.7 / +0.9 ps
   * - prefetch
     - 0
     - -359.0 ps
     - -267.6 ps (381 endpoints)
     - -71.6 / -99.6 ps (2,090 endpoints)
     - -289.0 ps (TNS -32.6 ns), +6.0 / +5.5 ps

The base top is led by stage G's own registers (``pass_issue.fresh_slot_1``, ``fresh_pick`` and ``fresh_odd``, 49 endpoints after setup repair), and its TNS fell from -39.6 ns to -3.7 ns in the repair. Hold repair at global route on the base top found 3,425 endpoints, led by scan-in pins of the fill buffer (-164.9 ps fast, TNS -101.3 ns), and took about 70 minutes: 544 hold buffers, then 26 more in the first round of the hold split. The prefetch top is led by the lookup lines into ``u_line_bank_0`` and ``u_line_bank_1`` (``lookup_line[47]`` at -289.0 ps), the prefetch line compare of stage G named in ``mended-rtl-routing.rst``, which was at -217.4 ps on the tree views. Hold misses at global route that the tree stage did not see (+6.3 ps after the tree) lie behind the writeback places, whose subtrees the routed clock nets make later than the tree's estimate.

Detailed route
--------------

The flow's seven detailed iterations would not end within this round (the top's two iterations at the reshaped outline took 60 and 55 minutes on 8 threads, ``top-reshaped.rst``), and a detailed route writes nothing until it ends. Both tops were therefore started again from their saved global routes with a lower bound (``make route-vdb_top REVISION=REV NUM_THREADS=7 ROUTE_DETAIL_ONLY=1 vdb_top_DROUTE_END_ITER=2``), side by side. The router's ``-droute_end_iter`` is the index of the last iteration, which counts from 0, so this bound allows three iterations, not two (the trackers' bound of 7 gave eight). Their route stamps record the bound, so a plain make routes them again with the flow's.

The prefetch top's first iteration took 98 minutes and left 63,677 markers. With both routes in their largest iterations the machine's 47 GB were full and 6 GB had gone to swap, and the prefetch top's second iteration reached 10% in its first 20 minutes. Neither top would then have been routed, taken through its final stage and signed off within the round, so the prefetch route was stopped in its second iteration, and the base top, the further on of the two, routed alone. The prefetch top's saved global route (``build/vdb_top/prefetch/global_route.odb``) is where its detailed route starts again.

.. list-table::
   :header-rows: 1

   * - Base top, detailed route
     - Markers at the end
     - Time
   * - iteration 0, beside the prefetch route
     - 60,160
     - about 100 minutes
   * - iteration 1, alone
     - 22,990
     - about 137 minutes
   * - iteration 2
     - not reached
     - began at the end of the round

The base top's markers fell from 60,160 to 22,990 in its second iteration, against 71,492 to 35,996 at the reshaped outline (``top-reshaped.rst``). The third iteration began too late to end within the round, so the run was stopped there, and nothing of the detailed route was written. The saved global routes of both tops are kept.

Not reached
-----------

A routed layout of either top on the mended RTL, their final stages and sign-off. The prefetch top's -289.0 ps on the prefetch line compare and the base top's -129.8 ps on stage G's ``pass_issue`` registers at global route were not worked on. The detailed routes can start again from the saved global routes, one at a time, since two side by side fill the memory.
