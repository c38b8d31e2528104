Mended RTL: tracker route and the prefetch top
===============================================

The RTL of commit 8f36c1c was taken on from the databases that the last round saved at global route. The base tracker, the prefetch tracker and the base top on the partitions' tree views were detail-routed side by side from their ``global_route.odb`` (``ROUTE_DETAIL_ONLY=1``, 5 threads each), and the prefetch top was built to global route on the tree views with the 5 threads left over once one route had been stopped. No stage input had changed since the last round, which the stamps confirmed before the runs.

Routing load
------------

Three detailed routes at once needed about 60 GB, against 47 GB of memory, and ran with up to 31 GB in swap. The first iteration of each tracker took about two hours, against 37 minutes alone on 6 threads (``tracker-routability.rst``). At that pace neither tracker nor the top could be routed and signed off within the round, so the prefetch tracker was stopped after its first iteration (42,389 markers) and the base top in its second (52,098 markers after the first). The base tracker went on alone. Its third iteration, the first on the machine alone, took about 55 minutes, and the fourth to sixth fell to 744, 127 and 79 markers, close to the 24 of the last round's route (``tracker-routability.rst``). The seventh was running at the round's end, so the stage wrote no ``route.odb``.

.. list-table::
   :header-rows: 1

   * - Level
     - Markers after each detailed iteration
     - State
   * - ``vdb_miss_tracker`` base
     - 40,559 / 11,200 / 9,874 / 744 / 127 / 79, and 21 at 80% of the seventh
     - still routing in its seventh iteration when the round ended, so no routed database, final stage or sign-off
   * - ``vdb_miss_tracker`` prefetch
     - 42,389
     - stopped in the second iteration
   * - ``vdb_top`` base, on the tree views
     - 52,098
     - stopped in the second iteration

Prefetch top on the tree views
------------------------------

The prefetch top was built by ``make place-vdb_top cts-vdb_top route-vdb_top REVISION=prefetch ABSTRACT_SOURCE=cts`` on the prefetch tracker's tree views (written in one session a corner) and the line bank's, and stopped once detailed routing had started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS slow, fast
     - Note
   * - synthesis
     - n/a
     - n/a
     - 33,125 cells (the base top 30,314)
   * - detailed placement
     - -6.1 ps, -19.7 ps
     - n/a
     - ideal clock
   * - after the tree
     - -139.3 ps, -27.7 ns
     - +6.0, +5.9 ps
     - the base top -44.1 ps
   * - global route, repaired
     - -217.4 ps, -45.0 ns
     - +0.8, -6.6 ps
     - no overflow, 589 hold buffers; the base top -133.1 ps

The prefetch top's worst paths run from the tracker's ``prefetch_line`` outputs to the line banks' ``lookup_line`` and ``lookup_valid`` inputs. The worst one at global route:

.. code-block:: text

   498.9   clock network delay (propagated)
   871.6 v u_miss_tracker/prefetch_line[8] (vdb_miss_tracker)     372.7 from the clock pin
  1255.8 v _39889_/Y (NAND2xp5_ASAP7_75t_SL)                      after the line compare
  1358.5 v _43423_/Y (AO32x2_ASAP7_75t_SL)                        lookup select
  1584.8 v place32915/Y (BUFx12f_ASAP7_75t_SL)                    155.9 of wire delay
  1668.4 v u_line_bank_0/lookup_line[36] (vdb_line_bank)
  1467.9   clock network delay at u_line_bank_0
  -217.4   slack (VIOLATED)

Stage G compares the prefetch line in full with the pass's candidate lines, so that a prefetch equal to the pass's own line is dropped, and that compare decides whether the slot-1 lookup line is unswapped (``unswap`` in ``vdb_top_pass_issue``). The lookup bus then crosses the strip from the tracker, in the middle of the row, to the outer banks (``pictures/vdb_top_prefetch_mended_placed.png``). The base revision has no such path. The tracker's tree view gives the output 372.7 ps from the clock pin, and the tree reaches the tracker's clock pin 31 ps after ``u_line_bank_0``'s, whereas the tree's per-block leads (``CTS_BLOCK_LEAD_PS``) were set from the routed base top. Neither the compare's depth nor the leads were changed in this round, and the partitions' parts of these paths come from tree views with placement parasitics.

Not reached
-----------

The base tracker's last iterations, its final stage and sign-off, and the prefetch tracker's and both tops' detailed routes, final stages and sign-off. With the testbench of commit 363287c, ``signoff run --only lock,design,bench,coverage,mutants`` passes on the base tracker (15 bench items, lines 100%, branches 98.2%, mutants 27 of 30 and 19 of 20) and on the base top (lines 100%, branches 99.0%, mutants 29 of 30 and 18 of 20), with the survivors listed in ``tb/README.rst``.
