Quelimane-VDB specification
===========================

Quelimane-VDB is the vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, keeps no coherent state, and merges element requests that fall in a line whose fill is still pending. It runs at 1.0 GHz in ASAP7 and is built as three hardened levels: the miss tracker ``vdb_miss_tracker``, the line bank ``vdb_line_bank`` placed four times (one way each), and the top ``vdb_top``. What is seen at the ports and registers is given in the interface document. This document gives the structure, the pipeline, the partition ports and the main sizes.

Revisions and parameters
------------------------

Two revisions build from one checkout. ``base`` is the first release and ``prefetch`` adds vector-length prefetch. The revision is chosen by the configuration package that the design file lists (``rtl/vdb_config_base.sv`` or ``rtl/vdb_config_prefetch.sv``), both of which define package ``vdb_config``. Both revisions have the same ports at every level.

The RTL of both revisions is frozen at commit 453b7a0, after the first pass of every level to GDS. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and the commit that makes it states that reason.

Since the freeze, one change has been made. Three assertions (in the tracker, the fill buffer and the pass issue) now wait for the first reset, because gate-level runs from random starts showed them judging the registers' power-up state. Synthesis drops assertions, so no logic changed. The line bank's netlist is the same byte for byte, while the tracker's and the top's come out of ABC with a different mapping of the same logic, so the layouts built before the change keep the netlists of 453b7a0.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``MISS_ENTRIES``
     - 40 (32 to 48)
     - Miss entries in the tracker
   * - ``PREFETCH``
     - 0 or 1
     - Revision
   * - ``GROUP_QUEUE_DEPTH``
     - 6
     - Groups held between acceptance and completion in A
   * - ``WRITEBACK_PLACES``
     - 5
     - Writeback buffer places
   * - ``FILL_PLACES``
     - 4
     - Fill buffer places
   * - ``OVERFLOW_TAGS``
     - 16
     - Shared table of extra waiting loads
   * - ``REQUEST_CREDITS``, ``WRITEBACK_CREDITS``
     - 16, 8
     - Memory channel counts at reset
   * - ``RESET_QUIET_CYCLES``
     - 16
     - Cycles after reset before the first memory transfer

Address fields: element column ``[5:3]``, set ``[13:6]``, line tag ``[39:14]`` (26 bits), line address ``[39:6]`` (34 bits).

Pipeline
--------

Cycle ``n`` lies between edge ``n`` and edge ``n+1`` of ``core_clk``. A group accepted at edge 0 goes through the stages below when nothing holds it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Where
     - Work
   * - I
     - edge 0
     - top
     - Lane port into the input register and the group queue
   * - G
     - 0
     - top
     - Distinct lines of the group's unserved elements, two a cycle, and a free lookup slot for a prefetch line. Lookup lines go to all four banks, whose tag SRAMs and input registers sample them at edge 1.
   * - T
     - 1
     - banks
     - Tag SRAM read, per-line state read and tag compare in each bank, registered at the tracker's inputs at edge 2
   * - A
     - 2
     - tracker
     - The lookup-and-allocate loop, registered at edge 3
   * - S
     - 3
     - banks
     - Element, fill and victim steering into the column SRAMs, which sample at edge 4. Per-line state is written at edge 4 as seen at the ports (see below).
   * - R
     - 4, 5
     - banks, top
     - Read data registered in the bank at edge 5 and in the top's response register (the lane port) at edge 6

A hit reaches the lane at edge 7. A group with three or four distinct lines is looked up in two passes, so its second pair of lines is answered one cycle later.

Three boundary paths are registered on one side only. Each has a budget of 730 to 740 ps at the slow corner, shared between the partitions as in the constraints.

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
   * - Lookup
     - top flops through G logic
     - bank tag SRAM address and bank lookup register
   * - Lookup result
     - bank lookup register and tag SRAM through the compare
     - tracker input register
   * - Steering
     - tracker result register
     - bank column SRAM pins, line state flops and read slot selects

Group queue, passes and replay
------------------------------

The top keeps every accepted group in the group queue until A has served all its elements. Each queue place holds the group and a served mask. G issues passes in queue order: a pass covers the first one or two distinct lines among the group's unserved elements and every unserved element on those lines. A group whose unserved elements touch more than two lines is issued as two passes in consecutive cycles.

For each pass A reports the elements it served and whether the group must wait. A serves the pass's elements in element order up to the first one that it cannot serve (no free entry, no victim way, no writeback place, a full overflow table, no response position, a busy column, or a miss on a line with a reserved or queued writeback). That element and every later element of the pass stay unserved. Then the group waits: the top kills the two passes that follow it (the tracker drops whatever reaches A in the next two cycles), and G issues the waiting group again in the next cycle with fresh tag reads and its new served mask, followed by the later groups in order.

``lane_req_ready`` is registered. It is low while fewer than two queue places are free, since one more group can arrive after it falls.

A pass with one lookup line uses slot ``set[0]`` of that line (slot 0 for an even set, slot 1 for an odd set), so unit-stride passes leave each tag copy free in half of the cycles. A pass with a demand line and a prefetch line has the demand line in slot 0. A tag write that has waited 8 cycles for one copy makes the tracker assert ``lookup_block``, and G issues no lookup, lane or prefetch, in the next cycle, so both tag copies are free for writes. This keeps tag writes from starving under two-line lookups in every cycle.

The lookup-and-allocate loop
----------------------------

Stage A is one cycle, so that the next pass sees a line that this pass allocated. The tracker holds ``MISS_ENTRIES`` entries.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - Entry in use
   * - ``line``
     - 34
     - Line address
   * - ``bank``
     - 2
     - Way of the line
   * - ``stream``
     - 3
     - Stream that allocated it
   * - ``load_mask``
     - 8
     - Columns with a waiting load
   * - ``store_mask``
     - 8
     - Columns stored since allocation, not written by the fill
   * - ``load_tag``
     - 8 x 10
     - Tag of the waiting load of each column
   * - ``sent``
     - 1
     - Read request sent
   * - ``retiring``
     - 1
     - Fill written, waiting for the line state and tags to be visible
   * - ``tag_written``
     - 2
     - Each tag copy written

In one cycle A does the following for the two lookup lines of the pass.

1. Compare each lookup line with every valid entry. A match on a pending entry makes the line pending. A match on a retiring entry makes it a hit in the entry's way.
2. Otherwise take the banks' results. A tag hit in a way that an entry holds (same bank and set, other line) is stale and counts as a miss. Otherwise a tag hit on a valid line is a hit.
3. For a miss, compare the line with the writeback places. A match holds the element.
4. Choose a victim way by the rule of the interface document. Ways that an entry holds, ways that either lookup of the pass hits, and the way chosen for the other line of the pass are excluded. The state bits that T read are corrected with the stores that A served in the last two cycles (their lines are treated as dirty), which is the window between A's decision and the state write being visible in T.
5. A victim is dirty when T read a set dirty bit or step 4 marked it. A dirty victim needs a free writeback place and a victim read in its bank. One dirty victim is read per pass, and a second waits.
6. Take new entries from the two registered heads of the free list. The list holds the free entries in registers, so no priority encoder lies in the loop. An entry joins the list one cycle before it is released, so it can be allocated again at the edge at which it leaves.
7. Serve the elements in order. A load hit takes a response position and a read slot in its bank. A store hit writes its column and sets its dirty bit. A load of a pending line records its tag in the entry's column slot, or in the overflow table if the slot is taken. A store to a pending line writes the column at once and sets the column's ``store_mask`` bit, and a later load of that column is served from the SRAM as a hit. A load of a pending column whose ``store_mask`` bit is set is also served as a hit.
8. Write the entries, the free list, the writeback places and the bank commands.

A bank column takes one access a cycle. Two reads of the same row share it. A fill write and a victim read each take the whole bank. A fill that has waited fewer than 4 cycles yields its bank to the pass, after that the pass's accesses to that bank wait.

Each allocation writes the new tag into both tag copies of its bank. A copy is written at an edge at which G does not read it, and a pass with one lookup line leaves the other copy free. Each bank has its next waiting entry picked in advance, so that a write can go in every free cycle of a copy. The wait of a copy is counted from the first cycle in which G reads it while its write waits. The entry stays valid until both copies are written and the fill has set the line valid, plus 3 cycles, so the line state and tags are visible in T before the entry leaves. Until then a hit in its way on another line is stale.

Fills and responses
-------------------

The fill at the head of the fill buffer is written into its entry's way, in every column that ``store_mask`` does not mark, and its waiting loads are answered from the fill data. The fill sets the line valid and clears its pending bit. The entry turns retiring. A fill whose entry is not valid, or whose request was not sent, is dropped and counted. The top drops and counts a fill at arrival when its identifier has no request outstanding (one bit per ``mem_req_id``, set at the edge after the request is sent and cleared when a fill for it is taken), and the head passes over its place, which is released as usual.

Response positions go first to the loads waiting on the head fill (column slots, then overflow rows, up to four a cycle), and the rest to the pass's load hits in element order. A hit that finds no position waits.

``fill_done`` is registered at the end of the cycle in which the tracker chooses the last answers of the head. When the line has been written and only column slots remain for one more batch, ``fill_done`` is registered one cycle earlier and the last batch is chosen while it is high, so the next head is handled in the following cycle. A fill with eight waiting loads then takes two cycles.

Memory requests
---------------

A registered picker chooses a valid, unsent, non-retiring entry each cycle and sends its line with the entry's index as ``mem_req_id``, while the request credit count is not zero. The writeback buffer sends its oldest complete place while the writeback credit count is not zero. A place is reserved in A, filled from the bank's victim read two cycles later, and freed when sent. A miss on a line in a reserved or queued place waits until the place has been sent.

Prefetch
--------

In the prefetch revision the tracker holds one prefetch engine: a pipelined multiplier of remaining length by stride (16 by 24 bits, two cycles) and a queue of up to eight line addresses. A demand miss of an enabled stream starts it when the engine is idle, which requires that no line taken from the queue is still on its way to A. G takes the queue head into a free lookup slot of a pass (never of a pass with two lines), and drops it if it equals a line of the pass. In A a prefetch line that is pending, hits, or would need a forced eviction, is dropped. Otherwise it is allocated like a miss with an empty load mask. A prefetch line that lacks a free entry, a victim way, a writeback place or a free bank for its victim read in its cycle, or whose pass is killed, returns to the head of the queue, and the lines taken after it are dropped in A and offered again behind it. A release of the stream empties the queue, cancels the multiplier and drops the lines taken from the queue that have not reached A.

Model findings
--------------

Two Murphi models check the port messages and the lookup pipeline (``make model``, described in the model folder's README). They found two cases that the first version of this specification got wrong, and both are fixed above.

A load that merged into an entry in the cycle in which A handled the entry's fill was never answered, because a merge made no bank access and the fill did not wait for it. A load on the head fill's line now keeps the fill from being reported done in that cycle, so the load is answered with the same fill. ``test=hits_merges`` sweeps the fill's arrival around the merge.

A fill's identifier was checked only when the fill reached the head of the fill buffer. A stray fill taken before its entry's request was sent was then written as the entry's fill, and a second fill for an entry that was already retiring was written again over newer stores. The top now checks the identifier at arrival against the requests outstanding, and ``test=credits_fills`` sends stray, duplicate and back-to-back fills.

The models also fixed these points, which the rules above imply but do not state.

- An entry is allocated for the first element on a missing line even if that element stays unserved in the pass, so that a store miss with a dirty victim is served in the replay after the victim read.
- A store served in the pass that allocates its line sets its dirty bit after the allocation clears the mask, since both are written at edge 4.
- The victim's line address comes from the tag that T read in the victim's way.
- The correction of stale state needs both of the last two cycles, the kill of passes after a hold needs both passes, and the retire delay has two cycles of margin.

Partition ports
---------------

Bus fields are packed with index 0 in the low bits. Bank ports are identical for every bank. ``bank_id`` is tied at the top. Every partition has ``core_clk``, ``core_rst_n`` (already synchronized, active low, synchronous), ``scan_en``, ``scan_in`` and ``scan_out``.

vdb_line_bank
~~~~~~~~~~~~~

Scan chains: 12.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - From or to
     - Timing
   * - ``bank_id``
     - in
     - 2
     - tie
     - static
   * - ``lookup_valid``
     - in
     - 2
     - top G
     - lookup path, sampled at edge 1
   * - ``lookup_line``
     - in
     - 2 x 34
     - top G
     - lookup path, sampled at edge 1
   * - ``lookup_hit``
     - out
     - 2
     - tracker
     - lookup result path
   * - ``lookup_state_valid``, ``lookup_state_pending``, ``lookup_state_dirty``
     - out
     - 2 each
     - tracker
     - state of this way at each lookup's set; dirty is the OR of the dirty mask
   * - ``lookup_state_stream``
     - out
     - 2 x 3
     - tracker
     - stream of the line in this way
   * - ``lookup_state_tag``
     - out
     - 2 x 26
     - tracker
     - tag stored in this way
   * - ``tag_write_valid``
     - in
     - 2
     - tracker
     - write copy ``k`` at the next edge where ``lookup_valid[k]`` is low
   * - ``tag_write_set``, ``tag_write_tag``
     - in
     - 8, 26
     - tracker
     - 
   * - ``element_valid``, ``element_write``
     - in
     - 4 each
     - tracker
     - steering path: read slot ``j`` reads or writes at edge 4
   * - ``element_bank``
     - in
     - 4 x 2
     - tracker
     - slot ``j`` applies to the bank whose ``bank_id`` matches
   * - ``element_set``, ``element_column``
     - in
     - 4 x 8, 4 x 3
     - tracker
     - 
   * - ``element_data``
     - in
     - 4 x 64
     - top
     - store data of slot ``j``
   * - ``fill_write_valid``, ``fill_write_bank``, ``fill_write_set``, ``fill_write_mask``
     - in
     - 1, 2, 8, 8
     - tracker
     - steering path; a fill sets valid and clears pending
   * - ``fill_data``
     - in
     - 512
     - top
     - fill data of the head fill
   * - ``victim_read_valid``, ``victim_read_bank``, ``victim_read_set``
     - in
     - 1, 2, 8
     - tracker
     - steering path
   * - ``allocate_valid``, ``allocate_bank``, ``allocate_set``, ``allocate_stream``
     - in
     - 2, 2 x 2, 2 x 8, 2 x 3
     - tracker
     - sets pending and stream, clears valid and the dirty mask at edge 4
   * - ``read_valid``, ``read_data``
     - out
     - 4, 4 x 64
     - top
     - registered at edge 5, zero in a bank that did not read slot ``j``
   * - ``victim_valid``, ``victim_data``, ``victim_mask``
     - out
     - 1, 512, 8
     - top
     - registered at edge 5, zero in a bank that did not read

vdb_miss_tracker
~~~~~~~~~~~~~~~~

Scan chains: 24. Bank results arrive as ``bank<b>_lookup_*`` for ``b`` from 0 to 3, with the widths of the bank's outputs, and tag writes leave as ``bank<b>_tag_write_*``. All outputs are registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lookup_valid``
     - in
     - 2
     - G's lookups, as sent to the banks; registered at edge 1 to learn which tag copies were free
   * - ``pass_valid``, ``pass_group``, ``pass_stream``
     - in
     - 1, 3, 3
     - pass in T, from top flops
   * - ``pass_line_valid``, ``pass_line_prefetch``, ``pass_line``
     - in
     - 2, 2, 2 x 34
     - lookup lines of the pass
   * - ``pass_element_valid``, ``pass_element_store``, ``pass_element_line``
     - in
     - 4 each
     - unserved elements in this pass, and which lookup line each uses
   * - ``pass_element_column``, ``pass_element_tag``
     - in
     - 4 x 3, 4 x 10
     - 
   * - ``pass_prefetch_length``, ``pass_prefetch_stride``, ``pass_prefetch_enable``
     - in
     - 16, 24, 1
     - stream settings of the pass's stream (prefetch revision)
   * - ``result_valid``, ``result_group``, ``result_served``, ``result_hold``
     - out
     - 1, 3, 4, 1
     - A's outcome for the pass, at edge 3
   * - ``lookup_block``
     - out
     - 1
     - G issues no lookup in this cycle
   * - ``element_*``, ``fill_write_*``, ``victim_read_*``, ``allocate_*``
     - out
     - as the bank
     - bank commands for S
   * - ``victim_read_place``, ``victim_read_line``
     - out
     - 3, 34
     - writeback place and line of the victim read
   * - ``allocate_prefetch``
     - out
     - 2
     - allocation is a prefetch
   * - ``evict_valid``, ``evict_stream``
     - out
     - 2, 2 x 3
     - a valid line was evicted, for the stream counts
   * - ``response_valid``, ``response_tag``, ``response_from_fill``, ``response_select``, ``response_fill_slot``
     - out
     - 4, 4 x 10, 4, 4 x 3, 2
     - plan of the response positions, 3 cycles ahead of the lane port; ``response_select`` is the read slot or the fill column
   * - ``fill_valid``, ``fill_id``, ``fill_slot``
     - in
     - 1, 6, 2
     - head of the fill buffer
   * - ``fill_done``, ``fill_dropped``
     - out
     - 1 each
     - head fill handled; the top frees its place 3 cycles later
   * - ``writeback_sent``
     - in
     - 5
     - writeback place sent
   * - ``mem_request_valid``, ``mem_request_line``, ``mem_request_id``
     - out
     - 1, 34, 6
     - line read request
   * - ``mem_request_credit``
     - in
     - 1
     - registered credit return
   * - ``stream_released``, ``stream_over_quota``
     - in
     - 8 each
     - from the stream table
   * - ``release_valid``, ``release_stream``
     - in
     - 1, 3
     - registered lane release
   * - ``quiet``
     - in
     - 1
     - reset quiet period: no request sent
   * - ``prefetch_valid``, ``prefetch_line``, ``prefetch_stream``
     - out
     - 1, 34, 3
     - head of the prefetch queue
   * - ``prefetch_taken``
     - in
     - 1
     - G took the head in this cycle
   * - ``event_hit``, ``event_merge``
     - out
     - 3 each
     - elements served in this cycle on valid lines, and on the others
   * - ``event_miss``, ``event_forced``
     - out
     - 2 each
     - demand allocations and forced evictions in this cycle
   * - ``event_fill``
     - out
     - 1
     - fill written

vdb_top
~~~~~~~

The top aligns its side of the partition ports as follows. The pass ports of the tracker are top flops loaded at edge 1 for the pass that G issued in cycle 0. ``element_data`` during cycle 3 is the store data of the pass that A handled in cycle 2, from a top register loaded at edge 3. ``fill_data`` during cycle 3 is the data of the fill that was the head in cycle 2. The response plan of edge 3 is delayed to edge 5, and at edge 6 the lane port takes ``read_data`` of the selected slot (the OR of the four banks) or the selected column of fill place ``response_fill_slot``. A victim read of edge 3 names its writeback place and line, and the victim's data and mask are taken into that place at edge 6.

The top's ports are in the interface document. Its scan ports are the chains of the partitions followed by its own: ``scan_in[11:0]`` to ``u_line_bank_0``, ``[23:12]`` to ``u_line_bank_1``, ``[47:24]`` to ``u_miss_tracker``, ``[59:48]`` to ``u_line_bank_2``, ``[71:60]`` to ``u_line_bank_3`` and ``[99:72]`` to its own 28 chains, likewise for ``scan_out``.

Memories
--------

Each line bank holds eight ``fakeram_256x64``, one per element column, and two ``fakeram7_256x32`` holding copies of the 26-bit tags. The per-line state is in flops (valid, pending, stream, an 8-bit dirty mask and a registered OR of that mask). The bank captures its allocate, fill and store commands in registers at edge 4 and writes them into the state flops at edge 5, because the state flops spread over the whole bank and a direct write missed the steering budget. A lookup compares its set with the captured commands and returns the state's next value, so every port sees the state written at edge 4. The victim's dirty mask is read from the state flops in the cycle after the victim command and leaves the bank at edge 5 as before. Every SRAM, clock gate and synchronizer is instantiated through a wrapper (``vdb_sram_column``, ``vdb_sram_tag``, ``vdb_clock_gate``, ``vdb_synchronizer``). Clock gates are ``ICGx1`` cells with the test enable on ``scan_en``. The SRAM views are typical only, so every figure that depends on them is an estimate, and timing derates them by 10%.

Resets and clocks
-----------------

``core_rst_n`` and ``fabric_rst_n`` each pass a two-flop synchronizer of plain scan flops in their domain, and every flop resets synchronously from its output. The top passes its synchronized core reset to the partitions as their ``core_rst_n``. ``fabric_clk`` reaches only the AHB subordinate and its side of the handshake.

Each level's clock tree is built by the tree builder with its clock gates near the root. A line bank's SRAM clock pins are taken off before the tree is built, and each is then fed by a twin of the nearest leaf buffer. The tag SRAMs' twins are then fed from higher up the tree, so that the tags are clocked at least 25 ps before the registers' mean at the slow corner, and the data SRAMs get tree buffers at their clock pins until each is clocked about 30 ps after that mean. The lookup inputs reach the tags 680 ps after the mean and must still meet the tags' 50 ps of hold, which no delay did with the tags clocked 40 ps after the mean. The writes into the data SRAMs had no setup to spare, while their reads kept 280 ps or more. At the top, the partitions' clock pins are taken off too. Each partition gets a branch of its own, with a buffer every 60 um from the point of the clock's root net nearest its pin and the last one beside the pin. A partition's registers are clocked, on average, its mean latency after its pin. The view gives only the earliest and latest flop, so the abstract writes the mean of the slow corner beside each view. Balanced on the latest flop, the routed line banks' registers were clocked 51 ps before the top's on average. The branches and the top's registers are then balanced at the slow corner, with each partition aimed early or late by the difference that routing made to its branch on the routed top of 0726d3b (from 35 ps later for ``u_line_bank_0`` to 40 ps earlier for ``u_line_bank_2``). The latest partition sets how many buffers (about 19 ps each) go in series ahead of the top's root buffers. These stand at the driver of the clock's root net, since at the late branch's root buffer, far from the driver, they took the free registers' root there and back. Each earlier partition then gets buffers in series at its pin (about 22 ps each) until it is within half a buffer of its aim in the placement estimate. On the placed top of ``runs/top-reshaped.rst`` the branches came 0 to 13 ps from their aims.

At the top, a clock gate whose registers spread over more than 150 um (half perimeter) gets a copy, on the same clock, enable and test enable, for each further run of its registers along the strip, so that the tree below each copy stays local. A leaf whose registers spread over more than 60 um gets a twin of its leaf buffer for each further run, in the registers' own tree and in the trees below the clock gates alike. Each clock gate's tree is built on its own, and the tree builder's balancing left the gated registers from 120 ps before to 70 ps after the free ones. Every group of registers, those behind one gate and the free ones, that comes more than 15 ps before the latest group therefore gets tree buffers in series, about 20 ps each, ahead of its gate's clock pin or ahead of the free registers' own root.

On the routed top of ``runs/top-reshaped.rst`` the top's own registers are clocked from 390.8 to 959.6 ps at the slow corner (mean 690.1 ps), and the tree, not the branches, sets its hold and port skew misses. With the cuts of the gates' leaves, the balance of register groups and the root delay buffers at the driver (commit 5f3c2ee), the top of ``runs/top-tree-hold.rst`` clocks its registers from 626 to 696 ps after the tree stage in the placement estimate. At global route the writeback places' subtrees came about 80 ps later than that estimate, and hold repair there mends what that leaves. No layout has been routed to its end with them yet.

The AHB subordinate on ``fabric_clk`` reaches the registers on ``core_clk`` through a four-phase request and acknowledge handshake. Address, write data and direction are held in registers that no reset clears and that change only while request and acknowledge are both low. The read data and a refusal bit return in registers of the core domain that change only while the acknowledge is low. Once launched, a transfer ends only with the acknowledge, and it is answered ERROR when the refusal bit is set.

The core side acknowledges a request that it sees during a core reset as refused, without performing it, and the acknowledge stays high until the request falls, also once the reset has ended. A request is therefore either performed and answered OKAY or refused and answered ERROR, however the two resets and the crossing fall. A fabric reset clears the request, which the core side may still acknowledge. Within the crossing bound of one core period, that acknowledge has fallen and passed the fabric side's synchronizer five fabric cycles after the reset clears the request, so the fabric side reads the acknowledge as busy during its reset and for eight fabric cycles after it, and the first transfer after a fabric reset waits that long.

Floorplan
---------

The outlines follow from utilization at freeze and from the row. A line bank holds 3,572 um2 of cells after scan replacement, 6,320 um2 of SRAMs and about 75 um2 of taps, which at 53% need 18,800 um2. The top is as wide as the row of partitions with its channels and as tall as a bank with the strip above it, so the bank's shape sets the top's. A bank core of 97.42 x 193.05 um left the top at 1.79:1, where about 2:1 is asked, so the bank's core is now 102.816 x 181.710 um (1,904 sites by 673 rows, 18,683 um2, a die of 104.976 x 183.870 um). Its four stacked data SRAMs (42 um each) then leave a band of rows 12.3 um deep along the north edge, under the pins, for the port logic and the tag SRAMs' neighbours. The tracker keeps its core of 122.796 x 122.850 um (a die of 124.956 x 125.010 um) in both revisions.

The top is 620.784 x 318.870 um (1.947:1), with a core of 618.624 x 316.710 um inside a 1.08 um margin. The partitions stand in one row, west to east ``u_line_bank_0``, ``u_line_bank_1``, ``u_miss_tracker``, ``u_line_bank_2`` and ``u_line_bank_3``, all in orientation R0, with their north edges in line at 193.59 um. A west column of 21.6 um, channels of 10.8 um between the partitions, and south and east margins of 8.64 um surround the row. Channels of 8.64 um would give 1.92:1, and the wider ones leave room above the 1.9 floor should the strip grow by a few microns. The partitions' origins are rounded up to 0.432 um, where the M3, M5 and site grids meet, so as placed the west column is 21.82 um, the channel east of the tracker 11.12 um and the east margin 8.42 um. The channels, column and margins have no placement rows, so every cell of the top stands in the strip. Over the partitions the top has no horizontal layer, and a buffer placed in a channel was joined to its neighbours straight across a line bank. The lowest 10.8 um of the strip, along the partitions' pin edge, has no rows either, which leaves 113.4 um of rows. Without such a band the placed top stacked its cells against the pins, and global routing overflowed above the lookup pins of ``u_line_bank_2``. A band of 5.4 um ended that overflow (``runs/top-base-pin-band.rst``), but on the routed top of ``runs/top-reshaped.rst`` the first 4.6 um of rows above it held 7% of the placed cell area and 35% of the router's markers after two iterations. The band is 10.8 um from commit 2929e71 on, and every layout in the run records has the 5.4 um band. The placement's repair buffers each net that leaves a partition pin at the pin edge, so the top repairs to a slew limit of 150 ps: without it the global route on the partitions' later views kept 3,072 units of overflow in the band.

Above the row, a strip 124.2 um tall holds the top's own logic. Its height is set by routing, not by cells. Over the partitions only M7 is open to the top, and it runs vertically, so every horizontal wire of the top runs in the strip. About 3,700 nets cross the strip beside the tracker at placement, and the strip gives about 5,700 horizontal tracks on M2, M4 and M6 after straps. The top's lane and memory pins are on the north edge and its AHB, clock, reset and scan pins on the west edge beside the strip, in the order that the integration document gives.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Contents
   * - ``vdb_line_bank``
     - 104.976 x 183.870
     - 102.816 x 181.710
     - Eight column SRAMs in two stacks of four down the west and east edges, the west stack mirrored so that every SRAM pin faces the central channel. The two tag SRAMs at the north end of the channel, pins facing each other across the lookup logic. The state flops in the channel.
   * - ``vdb_miss_tracker``
     - 124.956 x 125.010
     - 122.796 x 122.850
     - Standard cells only. The prefetch revision sets the size.
   * - ``vdb_top``
     - 620.784 x 318.870
     - 618.624 x 316.710
     - The partitions in one row and the strip above them, which holds every top cell.

Every partition pin is on its north edge, on M3 and M5. A line bank's pins run in column order along the whole edge, each column group interleaving its fill and victim bits with an eighth of the element and read data, and the lookup and command pins in the middle over the tag SRAMs.

Routing layers are M2 to M6 in the partitions and M2 to M7 at the top. The partitions have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, with their supply pins on M6, and macro grids that reach the SRAMs' M4 rails with M5 straps at twice the density. The top adds M7 straps at a pitch of 10.8 um and M8 and M9 straps 1.6 um wide, one of each net every 10.8 um, joins the partitions' M6 pins through M7, and has its supply pins on M9 (57 straps of each net). With M8 and M9 straps every 21.6 um, the line banks' current ran up to 10.8 um along M8 and M7 to their pins, and the static drop at a bank was 19.4 mV against the 10.5 mV of 1.5%, so the pitch was halved in commit 32f8d7c.

The static IR drop of a rail is bounded at 3% from the top's M9 pins to any cell, counting 3 mW for each SRAM accessed every cycle. The top's analysis runs through the partitions' grids to their cells, so its figure is that whole drop. In its voltage lists each partition is one node on M1 at its centre, and at 0726d3b the worst nodes of both rails were partitions: 14.4 mV (2.06%) on VDD in ``u_line_bank_1`` and 13.9 mV (1.99%) on VSS in ``u_line_bank_0``, against 3.4 mV (VDD) and 3.0 mV (VSS) at the worst nodes of the top's own cells. On the reshaped top they are partitions again, 15.5 mV (2.21%) on VDD in ``u_line_bank_0`` and 14.6 mV (2.08%) on VSS in ``u_line_bank_3`` (``runs/top-reshaped.rst``). Each partition is held to 1.5% alone, with ideal supplies at its M6 pins, which leaves the top's grid and the partitions' pins at least 1.5%. The line bank of ``runs/outline-reshape.rst`` has 0.55%, and the tracker of ``runs/tracker-routability.rst`` 0.26%.
