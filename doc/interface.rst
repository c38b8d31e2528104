Interface
=========

This document gives what is seen at the ports of ``vdb_top`` and in its registers. It is the reference for the testbench and for integration. Timing is given in cycles of ``core_clk`` unless a port is on ``fabric_clk``. An edge in the tables is a rising edge of the port's clock, and a port is sampled at the edge that ends the cycle in which it is driven.

Ports
-----

Every lane and memory port is on ``core_clk``. AHB-Lite ports are on ``fabric_clk``. Element ``i`` of a bus occupies bits ``[W*i+W-1:W*i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``core_clk``
   * - ``fabric_clk``
     - in
     - 1
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - Fabric reset, active low, asynchronous to ``fabric_clk``
   * - ``lane_req_valid``
     - in
     - 1
     - A group is offered
   * - ``lane_req_ready``
     - out
     - 1
     - The buffer accepts a group at this edge
   * - ``lane_req_stream``
     - in
     - 3
     - Stream of every element of the group
   * - ``lane_req_element_valid``
     - in
     - 4
     - Element ``i`` is part of the group
   * - ``lane_req_store``
     - in
     - 4
     - Element ``i`` is a store (else a load)
   * - ``lane_req_address``
     - in
     - 4 x 40
     - Byte address of element ``i``; bits ``[2:0]`` are ignored
   * - ``lane_req_data``
     - in
     - 4 x 64
     - Store data of element ``i``
   * - ``lane_req_tag``
     - in
     - 4 x 10
     - Tag of load element ``i``
   * - ``lane_rsp_valid``
     - out
     - 4
     - Response position ``p`` carries a load result
   * - ``lane_rsp_data``
     - out
     - 4 x 64
     - Load data at position ``p``
   * - ``lane_rsp_tag``
     - out
     - 4 x 10
     - Tag of the load answered at position ``p``
   * - ``lane_release_valid``
     - in
     - 1
     - The lanes release a stream
   * - ``lane_release_stream``
     - in
     - 3
     - Stream released
   * - ``mem_req_valid``
     - out
     - 1
     - A line read request is sent
   * - ``mem_req_address``
     - out
     - 34
     - Line address (byte address bits ``[39:6]``)
   * - ``mem_req_id``
     - out
     - 6
     - Request identifier, returned with the fill
   * - ``mem_req_credit``
     - in
     - 1
     - One request credit is returned
   * - ``mem_fill_valid``
     - in
     - 1
     - A fill is delivered
   * - ``mem_fill_id``
     - in
     - 6
     - Identifier of the request being answered
   * - ``mem_fill_data``
     - in
     - 512
     - Line data, element ``c`` in bits ``[64*c+63:64*c]``
   * - ``mem_fill_credit``
     - out
     - 1
     - One fill place is returned
   * - ``mem_wb_valid``
     - out
     - 1
     - A writeback is sent
   * - ``mem_wb_address``
     - out
     - 34
     - Line address of the writeback
   * - ``mem_wb_data``
     - out
     - 512
     - Line data
   * - ``mem_wb_mask``
     - out
     - 8
     - Elements of the line that memory must write
   * - ``mem_wb_credit``
     - in
     - 1
     - One writeback credit is returned
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 100
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 100
     - Scan chain outputs

Lane port
---------

A group is accepted at an edge where ``lane_req_valid`` and ``lane_req_ready`` are both high. ``lane_req_ready`` is driven from a register and may be used by the lanes to decide what to drive in the same cycle. A group with no valid element is accepted and has no effect.

An element's address selects a 64-bit element in memory. Bits ``[5:3]`` are its column in the 64-byte line, bits ``[13:6]`` the set and bits ``[39:14]`` the line tag. Bits ``[2:0]`` are ignored, so every access is a whole aligned element.

Loads are answered on the response port and stores are posted. Each load gets exactly one response, carrying the load's own tag. A response may appear at any of the four positions, several responses may appear in one cycle, and responses to loads of different groups may arrive in any order. The response port has no back-pressure.

The lanes must keep every outstanding load's tag distinct. A tag may be reused once its response has been seen. With 10-bit tags, up to 1,024 loads can be outstanding, which covers the 100-cycle memory round trip at three elements a cycle.

A load whose line is in the buffer and which meets no contention is answered 7 cycles after its group is accepted (the response is registered at edge 6 after acceptance at edge 0, and sampled by the lane at edge 7). The two lines of a group beyond its first two are answered one cycle later. Contention adds cycles with no bound given here.

Ordering
~~~~~~~~

Lane accesses take effect in the order of acceptance, and within a group in element order. A load returns the value of the latest store to its element that was accepted before it (an earlier group, or a lower element of the same group), else memory's value at the time of the line's fill. The outcome where requests meet on one address or resource is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two elements of a group on one line
     - One lookup serves both. Each is handled as if it came alone, in element order.
   * - Two elements of a group on one column of one bank, on different lines
     - The higher element waits for a later cycle. The result is as in element order.
   * - A load and a store to one element in one group
     - The load returns the stored value if the store has the lower element number, else the old value.
   * - Two stores to one element in one group
     - The higher element's data remains.
   * - A lane element and a fill or a victim read on one bank
     - Order free. The bank serves one of them, the other waits. Data is as if the lane access came in its own place in the order.
   * - A miss on a line that is in the writeback buffer
     - The group waits until the writeback has been sent. The line's read request is sent in a later cycle than its writeback.
   * - Two loads waiting on one element of a pending line
     - Both are answered from the fill, in any order.
   * - A store to a pending line
     - Written at once. A load accepted before the store returns memory's value, a load after it returns the stored value.
   * - A release while the stream's lines are pending
     - The lines stay until filled, and become victims of the first choice after that.
   * - A request of a released stream
     - Clears the released flag of the stream.
   * - A fill whose identifier belongs to no sent request
     - Dropped. Its place is returned and the event is counted.
   * - AHB access during a core reset
     - Answered with an ERROR response, with no effect.
   * - AHB access during a fabric reset
     - Not accepted (``hreadyout`` is low while the fabric side is in reset).

Memory port
-----------

Line addresses are byte address bits ``[39:6]``. Every channel moves one transfer a cycle at most and is flow-controlled by credits. The sender of a channel holds a count of the receiver's free places, loaded with the channel's depth at reset, with no credit sent at reset. It decrements the count on each transfer and increments it on each returned credit, and it sends only while the count is not zero.

.. list-table::
   :header-rows: 1

   * - Channel
     - Sender
     - Count at reset
     - Credit returned on
   * - Request
     - buffer
     - 16
     - ``mem_req_credit``
   * - Fill
     - network
     - 4
     - ``mem_fill_credit``
   * - Writeback
     - buffer
     - 8
     - ``mem_wb_credit``

The network sends no fill or credit before the 21st ``core_clk`` edge after ``core_rst_n`` rises. Transfers that a side sends while the other side may still be in reset are not allowed, and the network's port logic must be reset with ``core_rst_n``, so that no fill for a request sent before a core reset arrives after it.

A writeback sends only the elements in ``mem_wb_mask``, which are the stored elements of the line. The network must serve a request after every writeback to the same line sent in an earlier cycle. The buffer sends a read of a line only in a later cycle than a writeback of that line.

Fill identifiers are the request's ``mem_req_id``. At most one request is outstanding for each identifier, so the network may return fills in any order. A fill is taken by the buffer at the edge at which ``mem_fill_valid`` is high, and the buffer returns its credit once the fill has been written and its last answers chosen, which can be before they reach the lane port.

Stream table and release
------------------------

Eight streams are kept, numbered by ``lane_req_stream``. Each has a released flag, a quota and a count of lines held. The count rises when a line of the stream is allocated and falls when it is evicted. A stream whose count is at or over its quota gives up its own lines first when it allocates. The quota is read through a register, so a stream can pass its quota by the lines allocated in one cycle.

``lane_release_valid`` sets the released flag of ``lane_release_stream``. The lines of a released stream are taken as victims before any other valid line. A later request of the stream clears the flag. In the prefetch revision a release also drops the stream's queued prefetches.

Victims
~~~~~~~

A new line at set ``s`` takes one of the four ways at ``s`` in this order: an invalid line, a line of a released stream, a line of the requesting stream when it holds its quota or more, and otherwise any line that no miss entry holds (a forced eviction, counted). Within each class the lowest bank number is taken. A way that a miss entry holds, or that a lookup of the same cycle hits, is never a victim. If no way qualifies, the group waits. A victim with stored elements is written back with those elements in ``mem_wb_mask``.

Prefetch revision
-----------------

In the prefetch revision each stream has a 16-bit remaining length (elements), a signed 24-bit stride (bytes) and an enable. The remaining length falls by one for each accepted element of the stream and stops at zero. When an enabled stream misses while the prefetch engine is idle (no line of any stream queued, being computed or on its way to the lookup), the buffer multiplies the remaining length by the stride and queues the lines after the missing line in the direction of the stride, up to eight, and no further than the line that holds the missing line's base address plus that product. A miss while the engine is busy starts no prefetch. Prefetch line addresses wrap modulo 2\ :sup:`34`. Prefetched lines are read like misses and hold no load. A prefetch line that is already in the buffer or pending, or that could only take a way by forced eviction, is dropped. A prefetch line that finds no free resource in its cycle is offered again, ahead of the lines queued behind it. Clearing a stream's enable bit starts no new prefetch of the stream, and lines already queued are still requested. In the base revision these registers read as zero and writes to them are ignored.

Registers
---------

The registers are reached through the AHB-Lite subordinate port, 32-bit words at word-aligned addresses. Only word transfers (``hsize`` of 2) are supported. Other sizes, and any access while the core is in reset, get an ERROR response with no effect. Unlisted addresses read as zero and ignore writes. Bits outside a register's listed fields read as zero and ignore writes. Each access crosses to ``core_clk`` and back, so ``hreadyout`` is low for several cycles of each transfer.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x56444201
     - Identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 
     - ``[7:0]`` miss entries, ``[8]`` prefetch revision, ``[11:9]`` writeback places, ``[14:12]`` fill places
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` writing 1 clears every event counter. Reads as 0.
   * - 0x100 + 4*s
     - ``QUOTA[s]``
     - RW
     - 256
     - ``[10:0]`` quota of stream ``s`` in lines
   * - 0x140 + 4*s
     - ``STREAM_STATUS[s]``
     - RO
     - 0
     - ``[10:0]`` lines held, ``[16]`` released, ``[17]`` at or over quota
   * - 0x200
     - ``HIT_COUNT``
     - RO
     - 0
     - Elements that hit a valid line
   * - 0x204
     - ``MISS_COUNT``
     - RO
     - 0
     - Lines allocated for demand misses
   * - 0x208
     - ``MERGE_COUNT``
     - RO
     - 0
     - Loads and stores served on lines that were not valid, the one that allocates a line included
   * - 0x20C
     - ``FILL_COUNT``
     - RO
     - 0
     - Fills written
   * - 0x210
     - ``WRITEBACK_COUNT``
     - RO
     - 0
     - Writebacks sent
   * - 0x214
     - ``FORCED_EVICTION_COUNT``
     - RO
     - 0
     - Forced evictions
   * - 0x218
     - ``STALL_COUNT``
     - RO
     - 0
     - Cycles with ``lane_req_valid`` high and ``lane_req_ready`` low
   * - 0x21C
     - ``DROPPED_FILL_COUNT``
     - RO
     - 0
     - Fills dropped for an unknown identifier
   * - 0x300 + 4*s
     - ``PREFETCH_LENGTH[s]``
     - RW
     - 0
     - ``[15:0]`` remaining length of stream ``s``
   * - 0x320 + 4*s
     - ``PREFETCH_STRIDE[s]``
     - RW
     - 0
     - ``[23:0]`` signed stride of stream ``s`` in bytes
   * - 0x340
     - ``PREFETCH_ENABLE``
     - RW
     - 0
     - ``[7:0]`` prefetch enable of each stream

Event counters are 32 bits and wrap.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. The clocks must run during reset.

The buffer takes fills from the 20th ``core_clk`` edge after ``core_rst_n`` rises (the 21st when its synchronizer takes three cycles), and a fill at an earlier edge is dropped without its credit being returned. ``lane_req_ready``, ``lane_rsp_valid``, ``mem_req_valid``, ``mem_wb_valid`` and ``mem_fill_credit`` are low while the core side is in reset and at every edge up to that one. A core reset clears every line, miss entry, stream count and quota (to its reset value), the prefetch settings and the counters. Loads that were outstanding are never answered, and dirty lines are lost. A fabric reset alone leaves all core state in place.

While the fabric side is in reset, ``hreadyout`` is low and no transfer is accepted. After a fabric reset the first transfer waits until the core side has completed any crossing that was under way. While only the core side is in reset, AHB transfers are accepted and answered with ERROR.
