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
