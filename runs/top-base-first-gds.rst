Top to its first GDS
====================

The base top (RTL 74ff881, whose netlist equals that of the synthesis script of c99a3d2) was taken from synthesis to GDS on the 124.2 um strip, against the partitions' final views of 453b7a0, by the flow of commit d387c2e. Placement, the tree and global routing ran on 8 threads; the detailed route ran on 12.

Overflow over the line banks
----------------------------

The global route of the port-buffered clock-tree database in ``top-base-strip.rst`` had left 9,909 units of overflow. Its congestion report puts 8,401 of them on gcells with no horizontal capacity at all, over ``u_line_bank_0`` and ``u_line_bank_1`` between y = 60 and 160 um. They belong to 60 nets, each crossing about 175 gcells. Every one of them joins two buffers from the placement's wire repair, one in the west column or a channel and one in the next channel east:

.. code-block:: text

   net1073:  input1073/Y (BUFx10)  @2.3,80.3   -> wire43500/A (BUFx12) @124.8,98.1
   net35128: wire35128/Y (BUFx6f)  @125.2,103.3 <- wire35127/A (BUFx6f) @20.1,93.8
   net40523: wire40526/Y (BUFx10)  @233.7,127.6 -> wire40525/A (BUFx24) @127.5,108.4

These are nets from west pins that stood beside the row of partitions. Their Steiner trees run straight east across the line banks, the wire repair puts its buffers where rows exist on that line, which is in the channels, and the router then has only M7 there, which runs vertically.

Two floorplan changes remove the cause. The west pins are spread only over the strip's height, and the rows below the strip are removed before the taps go in, so no cell of the top can stand in the west column, the channels or the margins. The die, the core and the pin order are unchanged. The placement is in ``pictures/vdb_top_base_gds_placed.png``; the final layout's own picture shows only the fill over the strip.

.. list-table::
   :header-rows: 1

   * - Point, func mode, flow estimate
     - Port-buffered run (``top-base-strip.rst``)
     - West pins beside the strip
   * - Placed setup WNS (ps)
     - +22.2
     - +20.5
   * - After the tree, setup WNS / TNS (ps)
     - -21.5 / -86.8
     - -49.0 / -631.4
   * - After the tree, hold WNS slow / fast (ps)
     - -88.0 / -83.2
     - -64.1 / -82.2
   * - Hold buffers at the tree
     - 3,395
     - 3,130
   * - Global route, ten extra iterations: overflow
     - 9,909 (92 min, outside the flow)
     - 830 (35 min)
   * - Wirelength after global route (um)
     - 3.13 M
     - 2.85 M

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             3877092       1198755           30.92%             0 /  3 / 133
   M4             3026700        974147           32.19%             4 /  0 / 85
   M6             1897040        518549           27.33%             4 /  0 / 491
   Total         16850562       4624581           27.44%             8 /  7 / 830

The 830 units left lie in 187 gcells just above ``u_line_bank_2``'s lookup and command pins (x = 420 to 460 um, y = 200 to 220 um), where the bank's lookup state and tag write nets leave the pin row.

Global route without repair
---------------------------

With overflow left, the routing stage skips its repair, because the incremental router had run for over an hour without progress in the earlier trial. The estimate from the global routes, before any repair, reads:

.. code-block:: text

   global route: setup slow wns -373.8 ps tns -124150.6 ps, hold slow wns -333.4 ps tns -227442.0 ps, hold fast wns -314.8 ps tns -285106.3 ps

The worst setup path runs from ``u_line_bank_3/read_data[43]`` through four buffers of the wire repair to the lane response register ``lane_rsp_data[171]``. The worst hold miss is at ``writeback_buffer.place_data[509]/SI``, whose clock arrives at 1,130 ps in the estimate against about 700 ps after the tree. Its branch passes ``clkbuf_leaf_0_core_clk`` (206 ps), which the tree fed from ``delaybuf_40_core_clk`` over a net of 228 x 57 um that also reaches the clock pin of ``u_line_bank_0``. The tree builder put that partition pin and a leaf of the top's registers on one net, and the global route's parasitics show what the placement estimate hid.

A probe outside the flow (3 threads) tried the other way: the same global route, then repair with the routes' parasitics but outside an incremental route, to be followed by a second global route. repair_design took 55 minutes (933 nets, 973 buffers), setup repair 10 minutes from -365.4 to -308.3 ps, and hold repair had not finished its first pass over 6,801 endpoints after 78 minutes, when the probe's three-hour limit stopped it.

Detailed routing
----------------

The first detailed iteration took 63 minutes on 8 threads and left 60,520 violations. The second had done 10% of its work after 18 minutes and was stopped. The top now keeps one iteration (``vdb_top_DROUTE_END_ITER = 0``), and the routing stage reran its detailed route alone from the global route it had saved (``ROUTE_DETAIL_ONLY=1``), in 48 minutes on 12 threads. The router counted 59,851 violations, mostly end-of-line keep-outs, shorts and spacing on M2 to M4, and its marker report lists 43,034. No net is unrouted and the antenna check finds nothing, since the kit states no antenna rules.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2708      0   1396      0    825      0    143      0     20      0     19
   Metal Spacing       30   1431      0   4351      0   2179      0    244      0    114      0     37
   Short                0   6819    460   3002     72   3169    106   1287     58    845     32     52
   eolKeepOut           0  11971      0   4430      0   4237      0    826      0    122      0     57

Final layout
------------

The final stage placed 258,689 fill cells, found every supply pin connected and both supply nets in one piece, and streamed the GDS with the partitions' own (20 minutes). Its own extraction with the platform's rules, in func mode, reads:

.. code-block:: text

   setup slow wns -477.4 ps tns -243095.2 ps, hold slow wns -351.5 ps tns -227821.5 ps, hold fast wns -335.3 ps tns -314786.8 ps
   core_clk     slow  min   534.1  mean   724.6  max  1110.5  setup skew  533.3  hold skew -733.7
   core_clk     fast  min   336.1  mean   475.1  max   799.6  setup skew  435.1  hold skew -513.8

The clock's spread at the top's registers grew from 233 ps after the tree (528 to 761 ps) to 576 ps, and the latest registers are those behind the long branch above. The timing is therefore set by the tree's routing and the skipped repair, not by the logic, and no repair ran after the tree.

The project's scan shift simulation on the final netlists of all three levels passes (``make scan-sim-vdb_top``, 536 s): 100 chains, 37,656 flops, 256 bits a chain compared. The target script on the final database (``make targets-vdb_top``) passes, with the pin order of 24 buses and each partition's clock within 60 ps of the top's flops in the placement estimate.

Sign-off
--------

The whole ``signoff run signoff/vdb_top.toml`` ran at commit d387c2e on 8 jobs. The checks that read the top's logic pass: design, bench, coverage, mutants, size, equiv, rtl, crossings and gate-level simulation, which had never run on the top before. So do placement, grid, macros and corners on the layout. The failures below are each in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result at sign-off
   * - slack
     - setup -477.4 ps slow (2,353 endpoints), -243.9 ps typical, -109.9 ps fast; hold -351.5 ps slow, -335.3 ps fast; output setup -509.8 ps (``u_line_bank_3/scan_out[9]`` to ``scan_out[69]``)
   * - electrical
     - 2,977 pins over the 320 ps slew limit at the slow corner, worst 703 ps; ``scan_in[99]`` and ``scan_out[88]`` without a buffer
   * - parasitics
     - 926 of 64,630 nets with partial parasitics, the opens of the single detailed iteration
   * - power, ir
     - not judged, since the parasitics do not fit the layout where it has opens
   * - structure
     - 36 input bits that the logic never reads (``haddr[1:0]``, ``htrans[0]`` and AHB write data bits among them), not yet listed as allowed

The run was stopped in its DRC after 6 of the deck's 320 windows had finished in 15 minutes on 8 jobs, about ten hours for all, so LVS never started. A separate run of routing, clocks, levels and record (``--only``) had finished none of them after 26 minutes and was stopped at the end of the session. These six checks are not judged.

Flat timing of the whole hierarchy (``make flat-timing``, each level's final netlist with sign-off's extraction, one corner a session, about 10 minutes each) agrees with the top's own figures: setup -478.9 ps and hold -351.4 ps at the slow corner, and setup -220.2 ps and hold -335.3 ps at the fast one. The partitions' registers are clocked from 86 ps before to 122 ps after the top's mean at the slow corner, which the top's views cannot show.

.. code-block:: text

   level              flops  min (ps) mean (ps)  max (ps)  to top (ps)
   vdb_top            10883     534.1     724.4    1110.4          0.0
   u_line_bank_0       4665     649.7     715.5     774.6         -9.0
   u_line_bank_1       4665     756.6     829.4     895.6        105.0
   u_line_bank_2       4665     723.5     794.7     859.1         70.2
   u_line_bank_3       4665     771.2     846.7     915.9        122.3
   u_miss_tracker      8024     571.5     638.2     722.0        -86.2
