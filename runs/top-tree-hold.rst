The top's clock tree by register groups, and hold repair that splits drivers
===========================================================================

The reshaped top (``top-reshaped.rst``) failed hold by up to 123.3 ps, port skew by 124.3 ps and clock slew on 79 pins, and it had no hold repair after global route. These runs trace those misses to the tree and to hold repair, fix both in ``flow/cts.tcl``, and take the top again to global route on the partitions' views of the last build (``make -o`` on those views, as in ``top-reshaped.rst``). The top's detailed route was not finished in this work, so there are no sign-off figures of the new top.

Causes
------

Clock arrival was read at each of the top's own registers at the slow corner, grouped by the clock gate above it (the free registers form one group), on the tree database of 18eeb9e and on its final database with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Top of 18eeb9e, slow corner
     - Tree stage (placement parasitics)
     - Final (extracted)
   * - Free registers (1,545), mean and range
     - 741.1, 723.2 to 758.1 ps
     - 749.3, 710.1 to 838.4 ps
   * - Gated groups, range of means
     - 618.1 to 730.9 ps
     - 622.7 to 788.4 ps
   * - All registers
     - 613.4 to 758.1 ps
     - 619.8 to 903.4 ps

Four things made that spread:

- The leaves below a clock gate are named ``clknet_N_N__leaf_GATE``, and the leaf cutting of the flow matched only ``clknet_leaf_*``. One uncut leaf fed ten writeback places over 70 um with 251 um of wire, and reached ``writeback_buffer.place_data[770]/CLK`` at 374.6 ps of slew, the clock slew miss.
- Each gate's subtree is built on its own, and the tree builder's latency balancing (30 delay buffers) left the gated groups up to 120 ps before the free registers.
- The buffers that delay all registers for the latest partition stood at that partition's root buffer, 133 um from the net's driver, so the free registers' root was reached there and back and came 70 ps after the gated groups.
- ``repair_timing -hold`` judges a driver by the worst setup slack of all its loads. The buffer of each lane address input feeds six places' address registers, which need about 110 ps of delay at the slow corner, and the merge comparators, which are setup-critical, so it inserted nothing there and left 20 endpoints at -67.6 ps. The need comes from the on-chip variation on the long insertion: the capture register's late clock was 724.8 ps and the input delay's reference register's early clock 627.0 ps.

A fifth cause showed at global route: a buffer above the tracker drove ``lookup_line[7]`` to ``u_line_bank_2`` and ``u_line_bank_3`` over 350 um and reached the far pin at 904 ps, because the partitions' timing views give their pins no slew limit, so repair saw none.

Fixes
-----

- Leaves of every tree are cut at 60 um (``clknet_*leaf_*``).
- With ``CTS_GATE_BALANCE_PS`` set (15 ps on the top), every group that comes earlier than the latest group by more than that gets tree buffers in series, ahead of its gate's clock pin or ahead of the free registers' own root.
- The delay buffers for a late partition stand at the net's driver.
- ``repair_hold_split`` (``flow/common.tcl``, ``HOLD_SPLIT_ROUNDS``) gives the hold-failing loads of such a net a buffer of their own and runs hold repair again, after the tree and, on the top, after global route.
- The top's SDC sets Liberty's 320 ps slew limit on the design.
- The band without rows along the partitions' pins is 10.8 um instead of 5.4 um, since the first 4.6 um of rows above the old band held 7% of the placed cell area and 35% of the router's markers after two iterations (``make marker-map-vdb_top`` on the route of 18eeb9e, ``pictures/top_base_markers_reshaped.png``).

Results
-------

Flow figures at the slow corner unless named. Run 1 is the flow of 2929e71 (cut leaves, early gates only, root delays at the driver, wider band), run 2 the flow of 7b075f4 (all of the above).

.. list-table::
   :header-rows: 1

   * - Top
     - 18eeb9e
     - Run 1
     - Run 2
   * - Registers' clock after the tree stage
     - 613 to 758 ps
     - 633 to 731 ps
     - 626 to 696 ps
   * - Tree stage: setup WNS / TNS
     - -48.3 ps
     - -49.6 / -474.6 ps
     - -7.4 / -30.0 ps
   * - Tree stage: hold WNS slow / fast
     - -67.7 / -56.6 ps
     - -74.2 / -54.0 ps
     - -9.0 / +2.7 ps
   * - Global route before repair: setup WNS / TNS
     - -350.0 ps / -132.5 ns
     - -296.6 ps / -46.2 ns
     - -199.3 ps / -25.3 ns
   * - Global route repaired: setup WNS / TNS
     - -206.4 ps / -4.3 ns
     - -86.9 ps / -2.5 ns
     - -94.6 ps / -0.9 ns
   * - Global route: hold WNS (TNS) slow / fast, no hold repair
     - -110.2 / -102.6 ps
     - -63.4 (-5.3 ns) / -46.3 ps (-8.4 ns)
     - -61.6 (-3.8 ns) / -67.9 ps (-21.4 ns)
   * - Global route demand, all layers
     - 4,686,008 (25.2%)
     - 
     - 4,286,855 (23.0%)
   * - First detailed iteration: markers, time
     - 71,492, 55 min on 8 threads
     - stopped
     - 52,650, 46 min on 5 threads
   * - Second detailed iteration: markers
     - 35,996
     - 
     - 19,490
   * - Third to eighth detailed iterations: markers
     - not run
     - 
     - 15,921, 3,230, 1,324, 857, 544, 385
   * - Detailed route, eight iterations
     - 
     - 
     - 3 h 13 min on 5 threads, 0 antenna violations, 0 unrouted nets

On the placement of run 1, a trial of the group balance brought the registers to 630 to 695 ps after the tree stage, and one round of the split took hold from -67.7 and -51.3 ps to +6.0 and +5.8 ps.

At global route of run 2, the hold misses lie at the writeback places' data and mask registers, whose captures came about 200 ps later than the tree stage's estimate. Setup at global route is led by ``u_line_bank_3/lookup_line[7]`` and the enables of the writeback places' gates.

The route stage of run 2 was run again in a folder of its own on the same tree database, on 3 threads, with hold repair after global route (``ROUTE_HOLD_REPAIR=1``, ``HOLD_SPLIT_ROUNDS=3``), and stopped once that repair had ended. Hold repair found 2,690 endpoints (against 3,246 on the earlier trial that had printed nothing after 20 minutes), inserted 1,814 hold buffers in about 25 minutes, and needed no split:

.. code-block:: text

   [INFO RSZ-0046] Found 2690 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1814 hold buffers.
   hold split round 1: 0 nets with hold misses, 0 given a buffer of their own
   global route repaired: setup slow wns -94.6 ps tns -1409.4 ps, hold slow wns 6.0 ps tns 0.0 ps, hold fast wns 4.4 ps tns 0.0 ps

The top's route stage therefore repairs hold again (``mk/flow.mk``). The setup TNS grew from -0.9 to -1.4 ns with the hold buffers.

Where the writeback places' clock goes late was read on run 2's tree database in a session of its own, once with placement parasitics and once after a global route without repair, on the clock path to ``writeback_buffer.place_mask[24]/CLK`` at the slow corner. The path down to the gate copy (``clkgate_copy_27``) changed by under 12 ps, but the two tree levels below the gate went from 40.6 and 37.5 ps to 73.5 and 72.0 ps, with 28.1 and 11.4 fF of routed wire against a fanout of 8 and 9, so the register's clock came at 802.2 ps against 722.5 ps. The routes of those subtrees' nets are longer than the tree builder's estimate; how much of it is detour around the strip's congestion was not measured.

What was not run
----------------

Run 2 routed on without hold repair at global route, as its settings then stood. Its eight detailed iterations ended at 385 markers, still falling. The route stage's summary was written (``385 router violations, 0 antenna violations, 0 unrouted nets``), and the stage then stopped on a tool error in its checks (``invalid command name "sta::define_sta_cmds"``, raised through OpenSTA's unknown-command handler), so ``route.odb`` was not written; ``detail_route.odb`` holds the routed layout, and ``ROUTE_CHECKS_ONLY=1`` reruns those checks on it. The final stage and sign-off of the new top were not run in this work, nor its target script and scan shift simulation. Run 1 was stopped a fifth of the way through its first detailed iteration, with 17,543 markers there against 21,520 for the top of 18eeb9e at the same point (5 threads against 8). The routed clock of the writeback places was not compared with the tree's estimate.
