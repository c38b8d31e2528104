Top on a 124 um strip
=====================

The base top (RTL 453b7a0) was placed against the partitions' final views, first on the 81 um strip of the floorplan at freeze and then on a strip of 124.2 um. Both runs used 8 threads and the flow scripts of the commit that adds this record, apart from the strip height and, where noted, routability-driven placement.

Cause of the overflow
---------------------

The earlier trial's global route (``top-base-trial-routing.rst``) overflowed in the band around the partitions' north edges. A count of the placed top's nets by the x extent of their pins shows the demand behind it. At x = 274 um, beside the tracker, 3,707 nets span the cut, against an estimate of 2,000 in the plan. Most of them are nets between the top's own cells (buffers from the placement's wire repair and timing repair, the fill buffer and the element registers), not partition pins. Over the partitions only M7 is open to the top, and it is vertical, so every horizontal wire runs in the strip or in the 8.6 um south margin. M2, M4 and M6 there give about 50 tracks a micron after straps, or about 3,900 in 81 um with the routing adjustment of 0.15. The cut was therefore about 95% full before any detour.

.. code-block:: text

   nets spanning x (um), placed top on the 81 um strip
   x     100   150   200   250   275   300   350   400   450   500
   nets 1907  2537  3014  3468  3678  3378  3312  2876  2324  1727

The strip was raised to 124.2 um, which gives about 5,700 tracks, so that the cut is about two thirds full. The die grows from 590.5 x 287.0 um to 590.5 x 330.2 um, and utilization at freeze falls from 59.7% to 51.9%. The cut demand on the new floorplan was 3,661 at x = 297 um after global placement.

.. list-table::
   :header-rows: 1

   * - Point, func mode, slow corner
     - 81 um strip
     - 124.2 um strip
   * - Placed setup WNS / TNS (ps)
     - -92.4 / -505.3
     - +21.4 / 0
   * - After the tree and repair, setup WNS (ps)
     - not run
     - -44.6
   * - Hold WNS slow / fast after repair (ps)
     - not run
     - -111.1 / -72.4
   * - core_clk arrival min / mean / max, slow (ps)
     - not run
     - 372.5 / 659.4 / 805.5

Global routing on the 124 um strip
----------------------------------

A global route of the clock-tree database without extra iterations (3 threads, 30 s) gave 1.21 million units of overflow, 75% of it on M2. The vertical layers were barely used (M5 5%, M7 0.3%). The hot gcells lie in a band from 205 to 212 um, just above the partitions' pins, where up to 278 wires run through a gcell edge with 28 tracks. The strip above 215 um is almost empty. Initial routes take their horizontal leg in the first row of gcells above the pins, and the top's cells that face the partition pins stand in a band a few microns tall there.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3180762       1430832           44.98%            245 /  0 / 903123
   M4             3010078        688118           22.86%            139 /  1 / 221098
   M6             1897040        292988           15.44%            43 /  1 / 68098
   Total         16712204       3208341           19.20%            433 / 16 / 1206928

The flow's global route with extra iterations was still removing overflow after 14 extra iterations and 100 minutes, and was stopped. FastRoute's extra iterations run on one thread here, at five to seven minutes each.

Routability-driven placement
----------------------------

Routability-driven placement inflates cells where the estimated routing demand exceeds the supply. For the top it brought the placer's weighted congestion from 5.9 to 1.17 in 13 rounds (it keeps its best round when it cannot reach 1.0), and the placed slack stayed positive (+16.7 ps). The same 30-second global route then gave 0.70 million units of overflow in place of 1.21 million.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3180975       1182043           37.16%            136 /  1 / 429555
   M4             3010078        887467           29.48%            102 /  1 / 186549
   M6             1897040        408942           21.56%            47 /  1 / 65129
   Total         16712417       3458360           20.69%            300 / 16 / 698087

The picture of this placement is ``pictures/vdb_top_base_strip_placed.png``. After the tree and repair, the flow's own report in func mode read -82.7 ps of setup and -82.6 ps (slow) and -60.6 ps (fast) of hold.

The routing stage then ran the global route with ten extra iterations on 8 threads (``ROUTE_ALLOW_CONGESTION=1``). It took 50 minutes, while other runs shared the machine, and left 15,464 units of overflow, with at most 13 horizontal and 10 vertical in one gcell. The detours lengthened the wires from 1.97 to 3.03 million um, and the estimate on the global routes read -322.6 ps of setup and -319.4 ps (slow) and -328.6 ps (fast) of hold before repair.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3180975        982592           30.89%            4 /  0 / 11490
   M4             3010078       1005113           33.39%            5 /  1 / 2619
   M6             1897040        515777           27.19%            3 /  0 / 645
   Total         16712417       4878080           29.19%            13 / 10 / 15464

In the 30-second route without extra iterations, the hot rows were still those just above the pins (206 to 209 um). 5,515 buffers stand within 3 um of the partitions' north edges: 3,871 from the placement's wire repair and 1,404 from its timing repair. They sit on the Steiner trees of nets from the partition pins, whose horizontal legs run along the pin row, so their wires run along it too.

A trial that kept a band of 10.8 um over the pin edges free of cells, together with port buffers at the top, spread the logic over the whole strip. Its global placement ended at -2,004 ps and its detailed placement at -408.5 ps after repair, with 41,097 buffers from the wire repair, and the tap cells that the band covered failed the legality check. Neither change was kept. A cell-free band needs the taps removed under it, and a narrower band, before it is tried again.

Hold at the ports
-----------------

After the tree, hold repair at the top inserted only 20 buffers and left -111 ps. The failing endpoints are registers that an input port drives directly (``lane_req_address[70]`` to ``group_queue.place_address[360]``), clocked about 200 ps after the mean arrival from which the port budgets count. The resizer inserts no hold delay on a net that an input port drives. On the clock-tree database, ``buffer_ports -inputs`` followed by hold repair cleared every hold miss with 567 buffers (+6.1 ps at both corners), for 32 ps of setup on the lane inputs (-44.6 to -76.5 ps). A further run on the same floorplan, routability-driven, with port buffers and without the band, settled which change had broken the band trial's timing. Its global placement ended at -30.8 ps, against -33.7 ps without port buffers, so the band was the cause. Its placement came to +22.2 ps after repair, and after the tree hold repair inserted 3,395 buffers in place of a few dozen. The flow now buffers the top's ports, 1,083 inputs and 1,004 outputs. That run's netlist came from the RTL with the assertion guards, whose mapping differs slightly (30,094 cells at synthesis against 30,181).

.. list-table::
   :header-rows: 1

   * - After the tree and repair, func mode, flow estimate
     - Routability-driven
     - Routability-driven, port buffers
   * - Setup WNS / TNS, slow (ps)
     - -82.7 / -967.3
     - -21.5 / -86.8
   * - Hold WNS / TNS, slow (ps)
     - -82.6 / -10,839.7
     - -88.0 / -1,966.1
   * - Hold WNS / TNS, fast (ps)
     - -60.6 / -14,832.6
     - -83.2 / -3,960.0

The worst hold endpoints left are scan inputs of the memory port registers (``mem_wb_data[222]/SI``) and group queue addresses. The run with port buffers was not taken into global routing.

The project's target script on that run's clock-tree database (``make targets-vdb_top``) passes:

.. code-block:: text

   utilization at freeze 51.5%, core 588.38 x 328.05 um
   placed: utilization 53.5%, rows 10.5% full
   scan: 28 chains, 10972 of 10972 flops
   Vt: 1774 of 60227 standard cells SLVT (2.9%)
   pin order: 24 buses checked, 0 out of order
   core_clk at 10883 flops: insertion 606.5 to 840.9 ps, mean 703.6 ps, skew 234.4 ps
   u_line_bank_2   core_clk pin 506.5 ps + own insertion 254.1 ps, 57.0 ps from the top's flops

A global route of the same clock-tree database outside the flow (12 threads, ten extra iterations, no repair) took 92 minutes, in two rounds of extra iterations, and left 9,909 units of overflow, against 15,464 without port buffers. The estimate on its routes, read in the flow's mode before any repair, was -656.1 ps of setup and -237.8 ps (slow) and -290.8 ps (fast) of hold. Its detailed routing had not ended when this record was written.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3181532       1080792           33.97%            5 /  1 / 8460
   M4             3010078        987857           32.82%            4 /  0 / 224
   M6             1897040        402860           21.24%            2 /  1 / 425
   Total         16712974       4844206           28.98%            14 / 11 / 9909

The other partitions' registers are clocked within 7 ps of the top's mean. The script times setup at -205.3 ps against the flow's -21.5 ps. It reads the SDC before the placement parasitics exist, which may account for part of the difference; this was not examined further.

The same probe showed that the pick of the reference register for the port budgets depends on when the SDC is read. Read before any parasitics, as at the start of the routing stage, the pick was a register clocked late, and hold looked 70 ps better than with the SDC read after the parasitics, as sign-off reads it. The routing stage now reads the SDC again once the global routes' parasitics exist.

Repair after the global route
-----------------------------

The wire repair that follows the global route runs inside an incremental route. Each repeater it inserts asks for the new nets' parasitics, and with overflow left in the grid the router first searches the nets near every congested gcell (``FastRouteCore::getCongestionNets``, seen in a stack sample of the running job). The repair had shown no progress line after more than an hour, so no detailed routing, GDS or sign-off of the top was reached in this run. Repair at this stage needs either a route without overflow or a repair outside the incremental route.
