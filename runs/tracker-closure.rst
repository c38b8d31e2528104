Tracker timing, clocks and electrical at the tree and global route
==================================================================

The base tracker's sign-off on the routability layout (commit 10c5768) failed slack, clocks and electrical. These runs took its detailed placement, rebuilt by the flow of commit 0194065 and identical to that layout's (the same hash), through the clock tree and global route with the level's own hooks, and stopped before detailed routing. The figures are the flow's own, in func mode at the slow corner unless named, with parasitics estimated from placement after the tree and from the routes at global route. The "tree built" rows are the flow's check before repair, with ``scan_en`` left free. "Before" is the tree and global route of the routability build, whose flow differs from 0194065 only in the constraints' func-mode scan cuts.

Causes
------

Tag gate enables. The tree builder hangs the 40 tag gates three buffers below the root and builds three levels of ``BUFx12`` under each ``ICGx1``. Their registers see the clock about 110 ps after the gate, and each enable, a cone of about 900 ps from ``a_same_line_previous``, is timed to the gate's own pin. Paths from the 3,200 tag registers have hundreds of ps to spare. None of them is a port register in func mode, where setup to ``scan_out`` is cut: the 23 that begin or end a scan chain have port paths only in hold, and in shift mode, whose port limit is 500 ps. Clocking the tag registers later has a price of its own, though: they are 3,200 of the 8,025 registers, so each ps moves the registers' mean, from which every port budget counts, by 0.4 ps, which every input path then loses and every output path gains.

.. code-block:: text

   entry_payload[5].u_payload.u_tag_gate.gate/ENA (ICGx1_ASAP7_75t_SL) 1048.32 1160.19 -111.87 (VIOLATED)
                      114.2 1114.2   clock network delay (propagated)      gate's clock pin
   entry_load_tag, 3200 registers     min 231.6  mean 241.7  max 253.7     mean of all 250.2

Hold on the bank lookup inputs. Every one of the 261 hold failures of the sign-off run has setup and hold slack that add up to less than zero on the same path, -28 to -40 ps at the slow corner. Over all 264 such inputs the worst sum is -46.1 ps at the slow corner, -11.6 ps at the typical one and +5.9 ps at the fast one. The input delays (890 ps maximum, 0 minimum) leave 72 ps after the uncertainties. The flop's setup and hold take about 38 ps of it, and the derates on the two clock paths, the mean register's that the delay counts from and the capturing register's, each about 270 ps at the slow corner, take about 75 ps more. OpenSTA credits no common path between an input delay's reference pin and the capturing register: with the reference moved onto the capturing register's own leaf, the hold path still showed 0.0 ps of pessimism removed. Hold repair can add no delay there without failing setup. The typical corner's -26.4 ps setup miss is the same window.

.. code-block:: text

   a_hit[0][0]/D      bank0_lookup_hit[0]      setup   7.2  hold -37.1  sum -29.8
   a_state_tag[0][12]/D  bank3_lookup_state_tag[12]  setup -57.2  hold  11.1  sum -46.1

Output setup. The tag write commands leave registers clocked at the mean, and their 850 ps output delay leaves 120 ps for the flop, its output buffer and the wire.

Clock slew. The three pins at 61.7 ps were on one 16-register leaf of a tag gate.

Electrical. The worst pin, ``place16204/A`` at 453.4 ps, is driven by a ``NOR5xp2`` that the route gave 9.0 fF, on the worst input path (``pass_line[47]`` to ``a_store_mask[1][4]``, -156.3 ps). ``scan_out_buffer_14/A`` is the port buffer of a chain whose last flop drives it across the block. The flow's repair at global route, which works to the same 320 ps on its estimate, had left both.

Fix
---

The tracker's tree hook (``flow/cts_vdb_miss_tracker.tcl``) edits each entry gate's subtree after the tree is built. The gate becomes an ``ICGx5`` that drives its leaf buffers directly (240 buffers removed) and leaves with more than 12 registers are cut in two (83 twins). Delay buffers then go in front of each gate: a tag gate's registers come 30 ps after the mean of all registers, a line gate's back to where the tree builder had them. A useful-skew pass follows, one leaf net at a time. A register whose launched paths fail and whose captured paths have room moves onto the net above its leaf buffer. One whose captured paths fail and whose launched paths have room gets a buffer behind its leaf. Where both setup and hold into a register miss, a move is made only if it raises the worse of the two, and port registers stay within 40 ps of the mean. On the base tracker it clocked 664 registers later behind 136 buffers and none earlier, since the registers that launch the enables are port registers at the mean.

The setup repair after the tree and at global route runs forty passes on the worst endpoint instead of five. After the tree the swap to faster cells that closes the repair is skipped, since it took the worst endpoint from -52.9 back to -72.4 ps. The global route hook (``flow/route_vdb_miss_tracker.tcl``) repairs slew and load again with margins of 25% and 20%, without the hold cells, and repairs setup once more. Both hooks and the settings apply to both revisions, and no shared script changed.

Results
-------

Base revision, flow of commit ce12778 for "after":

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tree built, setup WNS / TNS (ps)
     - -129.2 / -18,340
     - -66.6 / -14,012
   * - After the tree's repair, setup WNS / TNS (ps)
     - -111.9 / -11,289
     - -49.8 / -13,345
   * - After the tree's repair, hold WNS slow / fast (ps)
     - -40.2 / -27.4
     - -16.0 / -16.8
   * - Clock at the registers, slow: min / mean / max (ps)
     - 199.3 / 250.2 / 290.6
     - 216.9 / 284.8 / 352.1
   * - Global route after repair, setup WNS / TNS (ps)
     - -140.6 / -47,096
     - -46.7 / -14,198
   * - Global route after repair, hold WNS slow / fast (ps)
     - -44.7 / -31.5
     - -17.1 / -15.6
   * - Cell area after the tree (um2, share of the core)
     - 8,590 (56.9%)
     - 8,646 (57.3%)
   * - Hold buffers after the tree / at global route
     - 2,416 / 125
     - 2,619 / 128
   * - Slew or load violators at global route, after the margin repair
     - not reported
     - 0 (48 slew violations under the margins, 83 buffers on 40 nets)

At global route the worst endpoints are now the bank lookup inputs (``a_state_valid[0][3]`` -46.7 ps) and ``pass_line`` into ``a_load_mask`` (-44.2 ps), with hold misses only on the bank lookup inputs (``a_hit[1][0]`` -17.1 ps). The worst tag gate enable is no longer among the ten worst endpoints. The mean arrival rose from 250.2 to 284.8 ps after the tree, so the ungated registers, every port register among them, are earlier against it than before. Inputs lose that time and outputs gain it: the worst output, ``bank0_tag_write_valid[1]``, went from -46.9 to -11.4 ps after the tree. The 1,909 port registers lie from -37.6 to +7.4 ps of the mean at the slow corner, -28.2 to +5.2 ps at the typical one and -23.5 to +3.8 ps at the fast one, inside sign-off's 50 ps. The line gates' enables lost time, from +32.7 to -29.8 ps at the worst after the tree. On entry 23 the gate's clock came 47 ps later, but its enable, which now reaches a larger gate at its leaves' centre, arrived 112 ps later with 80 ps of slew. A trial that left each gate where the placer had put it ended the tree's repair at -49.7 ps (base) and -95.9 ps (prefetch), against -49.8 and -99.4 ps, and was not taken up for so little.

Prefetch revision, placed by the flow of 0194065, then through the tree and global route by that flow and by the flow of ce12778:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tree built, setup WNS (ps)
     - -191.3
     - -154.8
   * - After the tree's repair, setup WNS / TNS (ps)
     - -161.7 / -173,529
     - -99.4 / -38,925
   * - After the tree's repair, hold WNS slow / fast (ps)
     - -55.3 / -38.1
     - -15.3 / -19.6
   * - Global route after repair, setup WNS / TNS (ps)
     - -206.8 / -357,077
     - -113.4 / -105,586
   * - Global route after repair, hold WNS slow / fast (ps)
     - -57.6 / -39.9
     - -25.5 / -26.4

Its worst endpoints after the tree are the line gates' enables (-99.4 ps, allocation in the prefetch revision), whose registers the hook keeps where the tree builder put them, and at global route the tag gates' enables (-113.4 ps). Paths from the line registers there have at least 232 ps to spare, but the two bank registers under each line gate have 22 ps, so line gates were not delayed.

Not done or not checked
-----------------------

- No detailed route was started, since the global route still misses by 46.7 ps, so sign-off's slack, clocks and electrical were not run on these layouts and ``signoff/pending`` is unchanged. The flow times only the slow and fast corners, so the clock slew at the typical corner, where the limit is 60 ps, was not checked, nor whether the margin repair covers the 11 pins of the routed layout.
- The bank lookup inputs cannot meet setup and hold together at the slow corner with this window (1000 ps less 890 ps of input delay). The skew pass balances them, and the rest is a budget question for the specification's boundary paths.
- Scan shift simulation and the target script were not run on these layouts. The hooks change clock nets only, and add no cell before the tree, so the utilization at freeze (49.5% base, the prefetch limit 53%) is unchanged.
