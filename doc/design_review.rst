Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second review of the plan followed and added cases 21 to 25. Each finding below gives the failing case, its severity, the fix now in the specification (or the reason for none) and the testbench run, model or flow run that covers it. Findings 1 to 13 are serious. Testbench runs are named by their plusargs (``test=NAME``), and every run of the bench checks data, tags and order against the shadow memory.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the free list empty in an all-miss stream, A holds a group while later groups have already passed T. They overwrite or pass it, a line can be allocated twice, and a group held on four pending ways keeps stale tag results.
     - serious
     - Group queue in the top from I to A. A serves a prefix of the pass in element order, and the held group and every later one are issued again from G in order, with fresh tag reads and the served mask. ``lane_req_ready`` falls while fewer than two places are free.
     - ``test=free_list`` (free list exhausted, order and data checked), pipeline model
   * - 2
     - A fill for way 1 arrives while a stream hits way 1 every cycle, or a store miss meets its own victim read in one bank. The displaced access has no later slot, because nothing after A stalls.
     - serious
     - A books each bank for stage S. A fill write and a victim read take the whole bank, and a lane access that finds its column busy stays unserved and is issued again, so no access is lost. A fill yields to lane accesses for at most 4 cycles. The plan's schedule of several cycles ahead is replaced by this one-cycle booking and replay, which keeps the store data in the group queue instead of in the schedule.
     - ``test=bank_contention``
   * - 3
     - A stream hitting every cycle takes all four response positions while a fill with eight waiting loads arrives. Responses have no back-pressure.
     - serious
     - Loads waiting on the head fill take the positions first, four a cycle, and hits that find no position wait in the group queue.
     - ``test=bank_contention`` (every waiting load answered)
   * - 4
     - Group g1 evicts dirty line V, and g2 loads V in the next cycle from a tag read that still shows V. V is requested again before or with its writeback, and the fill loses V's stores.
     - serious
     - A dirty victim reserves a writeback place in A, a miss on a line in a reserved or queued place waits until it has been sent, and the re-read leaves in a later cycle. The dirty mask is read with the victim.
     - ``test=stores_writebacks`` (a[i] + b[i] with arrays 16 KB apart), message model
   * - 5
     - Two groups missing on one set read the same stale state and pick the same way. A fill frees its entry before the valid bit is visible, and the line is allocated again in a second way. A stored and released line is evicted as clean.
     - serious
     - Valid entries override the state of their way, A marks the lines stored in its last two cycles as dirty, and a filled entry stays as retiring until the line state and both tags are visible in T.
     - pipeline model, ``test=victims`` (two streams missing alternately on one set)
   * - 6
     - In b[i] = a[i] + a[i+1], the second load stream finds the column slots taken and waits a memory round trip, 0.15 elements a cycle.
     - serious
     - Shared overflow table of 16 tags, answered with the same fill. The group waits only when it is full.
     - ``test=hits_merges`` (that pattern and stride-zero loads)
   * - 7
     - Each allocation writes both single-ported tag copies while T reads both every cycle, so a unit-stride stream falls to 2.67 elements a cycle.
     - serious
     - Tag copies are written in cycles in which G does not read them, a one-line pass reads one copy, and the entry stays valid until both copies are written.
     - ``test=workload`` (``miss_elements_per_cycle``, goal 2.8), ``test=stores_writebacks``, ``test=tag_writes``
   * - 8
     - The prefetch queue runs ahead of a stream that advances half a line a cycle. A prefetch line and a demand line of one group are allocated into two ways of one set.
     - serious
     - G compares the prefetch line with the pass's lines, A drops a prefetch that is pending or hits, and a demand line always wins.
     - ``test=prefetch`` (the stream overtakes its prefetches)
   * - 9
     - A fabric reset in the middle of an AHB write clears the held address and data while the core side already holds the synchronized request, so a core register takes zero or a mix.
     - serious
     - The held address, data and direction have no reset and change only while request and acknowledge are low. The acknowledge reads busy during a fabric reset and for eight fabric cycles after it, and the core side refuses a request that it sees during its own reset, so every transfer is answered as it was performed.
     - ``test=fabric_reset``, ``test=core_reset`` (write sweep across the core reset), and the register crossing bench ``tests/top/tb_handshake.sv`` with 0 to 150 ps on the crossing wires
   * - 10
     - With registers on both sides of every boundary, a hit reaches the lane at edge 9, over the bound of 8.
     - serious
     - T results are registered at the tracker's inputs and the tracker's results drive the column SRAMs through the bank's steering, so a hit reaches the lane at edge 7. The three unregistered paths have budgets of 730 to 740 ps.
     - hit-latency check on every hit of known lines (``test=workload``, ``test=hits_merges``), and sign-off's slack check of the three paths at every level, which they do not meet yet: lookup at the top -238.7 ps (``u_line_bank_3/lookup_line[39]``, runs/top-reshaped.rst), lookup result at the line bank's outputs -26.0 ps (runs/outline-reshape.rst), steering at the tracker's outputs -81.9 ps (runs/tracker-routability.rst) and at the line bank's SRAM write data -72.7 ps (runs/outline-reshape.rst)
   * - 11
     - The top's own logic came to about 19,000 cells against 11,000.
     - serious
     - Column steering moved into the line bank, which takes the element and fill buses once.
     - cell counts at the first synthesis (runs/first-synthesis.rst), where the top's own logic still came to 27,097 cells against an estimate of 12,000, and sign-off's size check against the corrected 32,000 planned cells, which passes on the reshaped top (runs/top-reshaped.rst)
   * - 12
     - A 60 um north strip has about 2,050 free tracks for about 2,000 crossing wires.
     - serious
     - An 80 um strip and an outline of about 550 x 270 um, fixed before freeze. The placed top then had about 3,700 nets crossing beside the tracker, against about 3,900 horizontal tracks in an 81 um strip, and global routing overflowed. The strip is now 124.2 um in both revisions, in a die of 590.5 x 330.2 um then and of 620.78 x 318.87 um since the outline was reshaped (finding 26). The west pins lie beside the strip and no rows lie below it, which left 830 units of overflow over one line bank's lookup pins (runs/top-base-first-gds.rst). With no rows in a 5.4 um band along the partitions' pin edge either, global routing ends with no overflow (runs/top-base-pin-band.rst). On the reshaped top the rows just above that band held 35% of the router's markers after two iterations, so the band is 10.8 um from commit 2929e71 on.
     - top placement and its global route congestion (runs/top-base-strip.rst, runs/top-base-pin-band.rst), and the reshaped top's global route, which ends with no overflow (runs/top-reshaped.rst). The top of runs/top-tree-hold.rst, built with the 10.8 um band, ends global routing with no overflow and left 52,650 and 19,490 markers after its first two detailed iterations, against 71,492 and 35,996; its route has not been finished.
   * - 13
     - Each SRAM column carries four element columns, 552 pins over 16.72 um.
     - serious
     - The bank's pins are spread in column order along its whole north edge on M3 and M5.
     - the reshaped line bank's global route, which ends with no overflow, and its detailed route to 7 markers (runs/outline-reshape.rst)
   * - 14
     - A fill sent before a core reset arrives after its entry was allocated again.
     - minor
     - The network's port is reset with ``core_rst_n``, and a fill for an entry that is not valid or not sent is dropped and counted.
     - ``test=core_reset``, ``test=credits_fills`` (unknown identifier)
   * - 15
     - At 48 entries with prefetch the tracker needs more chains, so pins would differ between revisions.
     - minor
     - Each level's chain count is fixed for the larger revision (bank 12, tracker 24, top 28 own).
     - the target script of each level (``make targets-LEVEL``), which fails a flow that builds another chain count, and ``make compare-revisions`` for the pins
   * - 16
     - Inferred clock gates conflict with gates behind wrappers.
     - minor
     - Clock gates are instantiated through ``vdb_clock_gate`` with the test enable on ``scan_en``.
     - scan shift simulation (``make scan-sim-LEVEL``), which shifts through the registers behind every clock gate with ``scan_en`` high. No run or test checks that synthesis infers no clock gate of its own.
   * - 17
     - A store and a load to one element in one hit group need two accesses to one column.
     - minor
     - The later element in element order is served in a later pass.
     - ``test=hits_merges`` (directed case)
   * - 18
     - A release did not cancel the stream's queued prefetches.
     - minor
     - A release empties the prefetch queue and cancels the multiplier for the stream.
     - ``test=prefetch``
   * - 19
     - The row's width left 4.5 um channels and no margin, and the memory pins were miscounted.
     - minor
     - The die width is derived from the row's sum, and the memory pins are 1,118.
     - the floorplan stage, which fails on a port without a pin, and the top's target script, which checks the ratio and the bit order of every bus (runs/top-reshaped.rst)
   * - 20
     - Reset synchronizers built of asynchronous-reset flops have no scan version.
     - minor
     - Two-flop synchronizers of plain scan flops, every flop reset synchronously.
     - ``test=core_reset``, ``test=fabric_reset``, scan shift simulation
   * - 21
     - A group stores to line L (bank 0) in element 1 and misses on M at the same set in element 0, with the stream at its quota. A picks L as M's victim, and L's store goes into a way that now belongs to M.
     - serious
     - Ways that either lookup of the same pass hits are excluded from the victim choice. With no other way, the missing element waits.
     - ``test=victims``
   * - 22
     - Loads with a 32-byte stride read both tag copies in every cycle, so retiring entries never see a free tag cycle, entries never return and the buffer hangs.
     - serious
     - A tag write that has waited 8 cycles raises ``lookup_block``, and G issues no lookup in the next cycle.
     - ``test=tag_writes``
   * - 23
     - About 300 loads are outstanding at the miss rate, more than 256 tags, and the entries keep no lane number, so a response can reach the wrong lane.
     - serious
     - Tags are 10 bits at the ports, in the entries and in the overflow table, unique over all outstanding loads, and any response position may carry any tag.
     - ``test=workload`` (over 256 loads outstanding)
   * - 24
     - Two writeback places held for five cycles each give 0.4 writebacks a cycle, so unit-stride misses that evict dirty lines fall to 2.3 elements a cycle.
     - serious
     - Five writeback places, and only dirty victims take one, since A knows the dirty state exactly.
     - ``test=stores_writebacks`` (dirty evictions at the miss rate)
   * - 25
     - The initial memory credits and the wait after reset were not stated, so the buffer and the network can each assume the other's count, or lose a first transfer to reset skew.
     - serious
     - Each channel's count is loaded by its sender at reset with no initial grants. The buffer sends nothing, and the network no fill or credit, before the 21st ``core_clk`` edge after ``core_rst_n`` rises.
     - ``test=core_reset``, port rule checks in every run

Floorplan change at RTL freeze
------------------------------

The reshaped line bank and the outlines that join the limits at freeze were reviewed in the same way. Its findings 21 to 23 are numbered 26 to 28 here, with their own number in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26 (21)
     - A bank die of 105 x 186 um has a core of 18,906 um2, which the bank's cells and SRAMs fill to only 52.3%.
     - serious
     - The bank's core is derived from 53% again: 102.82 x 181.71 um, a die of 104.98 x 183.87 um, which puts the top at 1.95:1 with channels of 10.8 um.
     - ``make targets-vdb_line_bank`` at the new outline and the bank's ``die_area_um2`` goal in its sign-off run (runs/outline-reshape.rst)
   * - 27 (22)
     - Area ranges do not hold an outline: a tracker grown to 125.5 um square, or a bank that leaves the top at 1.887:1, passed the first area goals.
     - serious
     - The area goals are narrowed to the frozen outlines, and width, height and pins are held by the target script and by a comparison of the two revisions that fails on any difference.
     - ``make compare-revisions``, shown failing on a moved pin and a changed shape by ``tests/compare/run.sh``; the target script's ratio check, shown failing on the 1.79:1 top of 0726d3b
   * - 28 (23)
     - The prefetch tracker has under one point of utilization to spend: 53% on the frozen outline, and it was placed at 52.1%.
     - minor
     - None to the outline, which is frozen and shared. Closure's synthesis and loop changes must stay inside the bound.
     - ``make targets-vdb_miss_tracker REVISION=prefetch`` (48% to 53%) at each closure run of the prefetch tracker; not yet run at this closure
