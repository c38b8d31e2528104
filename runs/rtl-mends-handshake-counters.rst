RTL mends: register handshake, MERGE_COUNT and prefetch reach
==============================================================

Four defects were found in the frozen RTL with stimulus that the testbench did not have. Each was mended at its cause in commit 8f36c1c, and each has a test that fails on the RTL of commit 34b9ed5 and passes on the mended RTL. The layouts of every level were then rebuilt from an empty build folder on this RTL.

Causes and mends
----------------

**Fabric reset during a transfer.** The fabric side read the acknowledge as busy only while its synchronized reset was low. A reset of one or two fabric cycles cleared the request after the core side had seen it but before it had answered, so once the reset ended the fabric side saw the core side idle and launched the next transfer. The late acknowledge of the cut request then completed that transfer with the cut request's read data and OKAY, and every later read came one access behind. The acknowledge now reads busy during a fabric reset and for eight fabric cycles after it. Within the crossing bound of one core period the last acknowledge of a cut request has fallen and passed the fabric synchronizer five fabric cycles after the cut, so a late acknowledge can no longer complete another transfer.

**Core reset during a write.** The fabric side launched a transfer, and answered ERROR, from its synchronized copy of the core side's enable, which lags a core reset by several fabric cycles at both ends. A write launched on the stale high enable was performed by the core side, which had already left a short reset, and then answered ERROR on the late low copy of that reset. The enable is gone. The core side now acknowledges every request that it sees, and a request seen during its reset is acknowledged as refused and never performed, since the acknowledge stays high until the request falls. The refusal crosses beside the read data, under the acknowledge, and the fabric side answers ERROR from it alone.

**MERGE_COUNT.** The tracker's merge event counted the served elements whose line was pending at the lookup, so the element that allocates a line, and the later elements of that pass on the same line, were counted by neither HIT_COUNT nor MERGE_COUNT. It now counts every served element whose line is not valid.

**Prefetch reach.** The pass took the stream's remaining length in the cycle after the group's acceptance, one edge before the stream table applied that group's decrement. The pass now takes the stream table's next value, which already counts the group.

Tests
-----

The runs below are ``make bench`` at both revisions, ``make -C tests/top handshake`` and the cases added to ``test=core_reset``, ``test=registers`` and ``test=prefetch`` (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 34b9ed5
     - Mended RTL (8f36c1c)
   * - Fabric reset during a read, 1,800 cases each at 0 / 50 / 100 / 150 ps on both crossing wires, and 100 ps on the request alone
     - 0 / 52 / 104 / 156 and 52 with a wrong answer
     - none
   * - Core reset during a write, 1,152 writes at each delay (crossing bench)
     - 96 answered ERROR with effect at 0 ps
     - none
   * - Core reset during a write, 100 writes at pins of 4 / 5 / 6 / 7 ns (``test=core_reset``)
     - 30 / 20 / 10 / 0 answered ERROR with effect
     - none (84 / 74 / 64 / 54 OKAY, the rest ERROR with no effect)
   * - One load allocating a line, then four loads on one new line
     - MERGE_COUNT 0, then 0
     - 1, then 5
   * - Four elements using up a remaining length of four
     - line M and the four lines after it requested
     - line M alone

With the mended RTL ``signoff run --only lock,design,bench,coverage,mutants`` of the base top passes its bench (16 items) and coverage (4 items).

Layouts
-------

The build folder was empty, and every stage below was run by make from the committed files (``make final-LEVEL abstract-LEVEL``), with the line bank on 5 threads, the base tracker on 6, the prefetch tracker on 4 and the top on 4, all at once. The line bank's RTL is unchanged, and its rebuild repeated the layout of ``line-bank-closure.rst``: the same router markers in each of the sixteen iterations (23,720, 7,265, 6,326, 851, 394, 230, 178, 170, 161, 89, 60, 60, 17, 17, 5, 5) and the same final extraction (setup -50.3 ps, TNS -5.30 ns, hold +15.7 ps slow and -11.7 ps fast). Its route stage took 14,328 s on a machine loaded with the other runs, against 7,612 s on 4 threads alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS slow, fast
     - Note
   * - ``vdb_miss_tracker`` base
     - global route, repaired
     - -46.7 ps, -24.4 ns
     - -17.8, -20.9 ps
     - as in ``tracker-closure.rst``; detailed route had left 39,950 and 11,281 markers after two iterations when the round stopped
   * - ``vdb_miss_tracker`` prefetch
     - global route, repaired
     - -62.2 ps, -46.2 ns
     - -8.9, -14.0 ps
     - -59.1 ps after the tree; the last round's flow read -99.4 and -113.4 ps, a difference not traced; stopped in its first detailed iteration
   * - ``vdb_top`` base, on the partitions' tree views
     - after the tree
     - -44.1 ps, -0.44 ns
     - +6.0, +6.0 ps
     - 30,314 cells after synthesis, +20.7 ps after placement
   * - ``vdb_top`` base, on the partitions' tree views
     - global route, repaired
     - -133.1 ps, -2.29 ns
     - +6.1, +6.0 ps
     - 851 hold endpoints given 798 buffers

The top's worst paths at global route end at the writeback places' clock gate enables. The worst starts at ``u_line_bank_0/victim_valid``, whose tree view gives 422.5 ps from the clock pin, and crosses the strip to ``writeback_buffer.places[2]`` through an OR4 and a buffer with 122.5 ps of wire delay. The tree view carries placement parasitics. At global route on the final views, the last round's top was led by other paths (``u_line_bank_3/lookup_line[7]`` and the core reset, -94.6 ps, ``top-tree-hold.rst``), and the two tops were not compared path by path. The tracker's and the top's detailed routes, final stages and sign-off were not reached in this round.

Pictures: ``pictures/vdb_line_bank_empty_rebuild_routed.png`` (the rebuilt line bank's final layout) and ``pictures/vdb_top_base_mended_placed.png`` (the top placed on the tree views).
