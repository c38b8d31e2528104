Base revision rebuilt from the committed files
==============================================

The machine was replaced, and its build folder with it: no database, GDS or sign-off report of the earlier records was left. Every level of the base revision was therefore built again by make from the committed files, on an empty build folder: the partitions by the flow of commit 32f8d7c (the flow of af0bca6 differs only in the top's settings), the top by the flow of af0bca6. The tracker and the top start again from synthesis with the current RTL, which differs from the freeze only in three assertion guards. Runs went side by side: the line bank and the tracker on 6 threads each, the top on 8.

Line bank
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Flow estimate, slow corner setup / hold slow / hold fast (ps)
   * - Synthesis, floorplan, scan, power grid
     - 87, 17, 1, 46
     - n/a
   * - Global and detailed placement
     - 296, 471
     - n/a
   * - Tree and its repair
     - 467
     - -24.8 / -26.1 / -35.2
   * - Global route, repaired
     - in the route stage
     - -54.8 / -8.4 / -32.6
   * - Detailed route, eight iterations
     - 5,445 for the whole route stage
     - markers after each iteration: 17,995, 5,479, 4,949, 334, 27, 5, 1, 1
   * - Final (fill, GDS, extraction)
     - 226
     - -68.6 / -12.4 / -35.8

Sign-off at commit af0bca6 (``signoff run signoff/vdb_line_bank.toml -j 4 --record``, 52 minutes): SIGNOFF FAIL, 23 passed, only because the pending row of the electrical check covered nothing: the scan port buffers that the stitch has added since a67a8c9 are now in the layout, and the electrical check passes. The row was removed. Open items, with their figures in ``signoff/pending``:

- routing and lvs: the one marker left, a short between VDD and ``_09545_`` on M3 at (71.73, 179.55) um;
- slack: setup -69.2 ps (the element inputs' paths to the far SRAM column's write data, 370 endpoints), output setup -46.5 ps, hold -12.4 ps slow and -36.1 ps fast on the tag SRAMs' enable and address from the lookup inputs.

DRC, IR, power (72.0 mW), gate-level simulation, clocks, mutants and the rest pass.

Miss tracker (base)
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Flow estimate, slow corner setup / hold slow / hold fast (ps)
   * - Synthesis (memories mapped first), floorplan, scan, power grid
     - 366, 24, 3, 100
     - n/a
   * - Global and detailed placement
     - 1,192, 822
     - n/a
   * - Tree and its repair (worst endpoint only)
     - 581
     - -118.1 / -32.9 / -26.9
   * - Global route, before and after repair
     - in the route stage
     - -182.2 then -133.7 / -33.7 / -28.0
   * - Detailed route, one iteration
     - 5,030 for the whole route stage
     - 40,955 markers
   * - Final
     - 520
     - -151.9 / -27.5 / -24.0

Sign-off at commit af0bca6 (``signoff run signoff/vdb_miss_tracker.toml -j 4 --record``, 47 minutes): SIGNOFF OPEN, 21 passed; open routing (49,376 markers, 9,152 shorts), drc (674 markers in 12 rules), lvs (2,475 shorts), slack (setup -151.9 ps on the tag clock gates' enables, hold -28.2 ps on the bank lookup inputs) and electrical (20 pins over the slew limit, at most 363.5 ps). The scan port buffer item of the electrical check passes. IR drop 0.32%, power 12.8 mW, utilization 56.8%.

Top: a trial on the partitions' tree views
------------------------------------------

While the partitions routed, a top was built in a separate build folder against timing views written from the partitions' tree databases (``ABSTRACT_SOURCE=cts``), with the clock gate copies of commit af0bca6, on 3 and 4 threads. 'signoff help closing' warns that such views put the block's latency about 40 ps off, so the trial only compares flows. The tree stage made 32 copies of 18 clock gates (the writeback buffer's five places and its send gate into four runs each, the fill buffer's and group queue's places into two or three) and needed only 6 leaf twins, where the last top needed 46.

.. list-table::
   :header-rows: 1

   * - Flow estimate, slow corner
     - Third top (32f8d7c, ``runs/top-base-third.rst``)
     - Trial with gate copies
   * - After the tree and its repair: setup / hold slow / hold fast (ps)
     - -53.6 / -63.2 / -46.7
     - -36.3 / -112.8 / -73.3
   * - Global route overflow
     - 0
     - 0
   * - Global route before repair: setup (ps)
     - -261.0
     - -227.0
   * - Global route after setup repair: setup / hold slow / hold fast (ps)
     - -110.3 / -185.1 / -210.5
     - -89.1 / -108.9 / -70.2

After the tree, the worst hold misses run from ``lane_req_address`` inputs to ``group_queue.place_address`` registers behind a gate copy: the SDC's port budget refers to a register clocked at 639 ps, and those registers are clocked at 794 ps, behind the copy and three levels of its own tree. Hold repair after the tree inserted only 37 buffers there and stopped (RSZ-0064). On the routes' parasitics, though, the gated registers no longer lag as they did, and hold at global route improved by 76 to 140 ps. The copies were kept in the flow, and the trial was stopped in its first detailed iteration to give the cores to the real top.

Top (base), on the rebuilt partitions' final views
--------------------------------------------------

The flow of commit af0bca6 ran from synthesis on 8 threads. The top's synthesis took 69 s.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, flow estimate
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
   * - Tree built, before repair
     - -239.6 / -9,305
     - -104.6 / -83.2
   * - After the tree's repair (584 s for the stage)
     - -75.4 / -4,530
     - -71.2 / -52.5
   * - Global route, no overflow, before repair
     - -258.5 / -60,725
     - -73.5 / -117.4
   * - After setup repair at global route
     - -105.9 / -4,386
     - -73.5 / -117.3
   * - Final layout, the final stage's extraction (1,196 s for the stage)
     - -150.2 / -47,533
     - -67.5 / -98.1

The route stage took 7,795 s. Its single detailed iteration ended with 65,825 violations, and the route checks count 46,605 router markers, no antenna violation and no unrouted net. The final stage wrote the GDS with the partitions' own. No sign-off run of this top has been started, and neither have its target script, scan shift simulation or flat timing: the session ran out of time once the GDS existed.

Own checks of the partitions on these layouts
---------------------------------------------

- ``make targets-vdb_line_bank``: utilization at freeze 52.6% (58.0% placed), 12 chains of all 4,665 flops, 12.5% SLVT; the clock reaches the flops at 217.1 to 290.0 ps (skew 72.9 ps) on placement parasitics. Targets met.
- ``make targets-vdb_miss_tracker``: utilization at freeze 49.5% (56.8% placed), 24 chains of all 8,025 flops, 10.6% SLVT, insertion 214.0 to 313.9 ps. Targets met.
- ``make scan-sim-vdb_line_bank`` and ``scan-sim-vdb_miss_tracker``: every chain shifts 256 bits with all matching (12 and 24 chains).

CI trial of commit 362a372 on a clean clone with an empty HOME: all 14 jobs passed in 35 min 49 s.
