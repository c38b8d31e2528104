Line bank: SRAM clock offsets and hold repair for the SRAM windows
===================================================================

The line bank of ``outline-reshape.rst`` was built again by the flow of this record's commits, on 4 threads, from synthesis (the stamps of every stage changed with the level's settings file), then signed off with ``signoff run signoff/vdb_line_bank.toml -j 4 --record``. Placement came out as before (+1.9 ps of setup after its repair, the same cells on the paths read).

Causes
------

The worst setup path of the earlier layout (-72.7 ps) ran from ``element_write[0]`` through a 120 ps ``HB4xp67`` that hold repair at global route had put on the input buffer's net, ahead of the AND gate that feeds both the write enable and the mux selects of ``columns[0]`` and ``columns[4]``. Hold repair walks a failing path from its start and pads the first driver whose hold-failing loads together have more setup slack than the buffer's delay. Only five endpoints behind that buffer needed it at the fast corner, by 0.5 to 12.6 ps (``columns[0]/we_in`` the most), and the routed path then lost 26 ps more than the global route's estimate, mostly in an ``OAI211xp5`` that drove 19 um of wire to ``wd_in[34]``. Placement buffers weak gates' nets only from 30 um.

The tag SRAMs' hold misses (-51.0 ps fast) had no fix by delay. The tags were clocked 40 ps after the registers' mean, so ``lookup_valid[0]`` to ``tags[0]/we_in`` needed 51 ps more at the fast corner, about 112 ps at the slow one, where the path had 108.7 ps of setup.

``registered_store_column[10]`` (-23.5 ps slow) is fed straight from ``element_column[10]``'s input buffer, with 370 ps of setup. Hold repair pads a driver's failing loads together, and another failing load of that buffer had 79.9 ps of setup, so nothing was inserted.

The data SRAMs' writes had no setup to spare after routing (-17.7 to -72.5 ps on every column), while their reads to the registers kept 281 to 412 ps.

Changes
-------

Each change is in the line bank's own hooks and settings.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The tag SRAMs' twin buffers are fed from higher up the tree until each tag is clocked 25 ps or more before the registers' mean (slow corner, placement estimate), and tree buffers at the pin take back what was overshot: ``tags[0]`` at 29.5 ps and ``tags[1]`` at 38.6 ps before the mean.
     - ``flow/cts_vdb_line_bank.tcl``
   * - Each data SRAM gets tree buffers at its clock pin until it is clocked about 30 ps after the mean: one buffer on columns 2, 3, 6 and 7, none on the others, which were already that late.
     - ``flow/cts_vdb_line_bank.tcl``
   * - A register data pin with hold failing, 150 ps or more of setup and other loads on its net gets a buffer of its own (50 pins).
     - ``flow/cts_vdb_line_bank.tcl``
   * - A weak gate (``xp`` or ``x1``) whose net spans 15 um or more and has 30 ps or less of setup gets a ``BUFx6f`` beside it (127 nets).
     - ``flow/cts_vdb_line_bank.tcl``
   * - Hold repair keeps 20 ps of setup beyond its buffer's delay (``-setup_margin 20``) and uses ``HB1xp67`` and ``HB2xp67`` only.
     - ``flow/settings/vdb_line_bank.mk``, both hooks
   * - At global route, after the standard hold repair, a pass puts one hold buffer in front of a single load pin, the first along each failing path with setup to spare (95 buffers).
     - ``flow/route_vdb_line_bank.tcl``
   * - Up to 16 detailed routing iterations instead of 8.
     - ``flow/settings/vdb_line_bank.mk``

``flow/cts.tcl`` gains ``CTS_HOLD_OPTIONS`` for the hold repair after the tree. It is empty by default, so the other levels' repair is unchanged.

A first try clocked the data SRAMs 50 ps after the mean. After the tree, setup was met (+5.9 ps) but hold repair left -58.3 ps at the fast corner and inserted 2,060 hold cells, 1,607 of them in the 12.3 um band under the north pins. Global routing then needed 24 extra iterations to remove overflow (3 before), its wire grew from 512,289 to 540,126 um, and after repair and the incremental reroute setup read -98.8 ps (a net of 38 um half perimeter came to 33.5 fF). It was stopped before detailed routing, and the lag was cut to 30 ps.

Results
-------

Flow figures are the flow's own reports (func mode, slow corner setup, hold at the slow and fast corners). Sign-off figures are from the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (9775089)
     - After
   * - After the tree and its repair: setup, TNS / hold slow, fast (ps)
     - -20.7, -290 / -29.4, -45.2
     - -0.4, -0.7 / +3.6, -20.8
   * - Global route, repaired: setup, TNS / hold slow, fast (ps)
     - -46.5, -4,268 / -30.2, -47.0
     - -35.3, -1,307 / +13.4, -15.8
   * - Extra global routing iterations, wire (um)
     - 3, 512,289
     - 11, 530,463
   * - Router markers by iteration
     - 21,515 to 7 in eight
     - 23,720, 7,265, 6,326, 851, 394, 230, 178, 170, 161, 89, 60, 60, 17, 17, 5, 5
   * - Route stage, s
     - 3,300 (6 threads)
     - 7,612 (4 threads)
   * - Final extraction: setup, TNS / hold slow, fast (ps)
     - -72.5, -9,304 / -23.5, -51.0
     - -50.3, -5,296 / +15.7, -11.7
   * - Sign-off setup (slow): WNS, endpoints
     - -72.7 ps, 581
     - -50.5 ps, 433
   * - Sign-off output setup
     - -26.0 ps, 66 endpoints
     - -29.6 ps, 66 endpoints
   * - Sign-off hold slow / typical / fast (ps)
     - -23.7 / -40.3 / -51.0
     - met / met / -11.9 (20 endpoints)
   * - Slew pins over 320 ps (slow)
     - 2
     - 64
   * - LVS shorts
     - 1
     - 3
   * - IR drop
     - 0.55%
     - 0.76% (5.35 mV)
   * - Verdict
     - FAIL, 24 passed; failed electrical, open routing, lvs, slack
     - OPEN, 24 passed; open routing, lvs, slack, electrical

The worst setup path is again a write into a data SRAM through hold cells on an input's trunk::

    510.0  773.0 v input external delay
      3.0  776.0 v element_write[1] (in)
     41.4  817.4 v hold16183/Y (HB2xp67_ASAP7_75t_SL)
     43.1  860.5 v input343/Y (BUFx4_ASAP7_75t_SL)
     74.3  934.8 v hold17487/Y (HB2xp67_ASAP7_75t_L)
     53.2  988.0 v _26600_/Y (AND2x2_ASAP7_75t_L)
     54.0 1042.0 v place10905/Y (BUFx5_ASAP7_75t_L)
     55.7 1097.7 v _26804_/Y (AO222x2_ASAP7_75t_L)
     58.4 1156.2 ^ _26805_/Y (AOI221xp5_ASAP7_75t_L)
    ...
                      -50.3   slack (VIOLATED)

``hold16183`` came from the repair after the tree and ``hold17487`` from the one at global route. Each was accepted with 20 ps of margin on its estimate of ``HB2xp67``'s delay, and the routed cell took 74.3 ps.

What is still open
------------------

- Setup -50.5 ps on 433 write-data endpoints. The margin of hold repair is counted on the stage's own estimate, which ran 15 to 50 ps short of the routed paths, and the small hold cells still land on shared input nets. Hold repair only at global route, with the single-load pass alone on the input nets, is the next step; it was not run.
- Output setup -29.6 ps (``lookup_reads[0].line[59]`` to ``lookup_hit[0]``, 66 endpoints), as before.
- Hold -11.9 ps at the fast corner on ``tags[0]``'s address and write enable (20 endpoints). ``tags[0]`` came out 9 ps later against the mean than ``tags[1]``, whose misses are 3 ps or less.
- 64 pins over the slew limit, 16 of them the outputs of ``HB1xp67`` and ``HB2xp67`` cells that hold repair set in front of several loads at once. No design repair runs after hold repair.
- 5 router markers and 3 LVS shorts in the band under the pins above the west tag SRAM: M3 spacing and a short to VDD at (34.02, 176.29), (39.42, 176.83) and (39.33, 174.13) um, each at the edge of a VDD via stack from M2 to M5 under the straps at x = 33.97 and 39.37 um, where the north pins' M3 wires come down, and two M2 shorts at (37.7, 176.4) um. The earlier layout's M3 spacing to VSS at (60.78, 176.60) um was of the same kind. Leaving the via stacks out of the band was not tried.

Own checks and views
--------------------

``make targets-vdb_line_bank`` passes on the final layout: utilization at freeze 52.9%, placed 58.5%, 12 chains of 4,665 flops, 12.3% SLVT, clock skew 90.2 ps at the flops on placement parasitics (77.1 ps before; the SRAM offsets are not counted there). ``make scan-sim-vdb_line_bank`` shifts through all 12 chains and matches (44 s). The timing views were written again from the final layout (``make abstract-vdb_line_bank``). The layout is in ``pictures/vdb_line_bank_closure_routed.png``. Sign-off's other figures: IR 0.76% (5.35 mV), power 71.7 mW, clock slew 29.3 ps, port skew 38.4 ps.
