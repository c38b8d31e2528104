Integration notes
=================

``vdb_top`` is delivered as a hardened block with its GDS, LEF abstract, Liberty timing models for the slow and fast corners, netlist, SPEF and SDC. The two revisions have the same outline and pin positions, and the line bank is the same layout in both.

Placement and pins
------------------

The lane and memory pins lie on the north edge in the spine's bit order: the lane request and response pins in the centre above the miss tracker, the memory request pins beside them, and the fill and writeback data bits interleaved bit by bit over the rest of the edge. AHB, clocks, resets and scan pins lie on the west edge, between the partitions' north edges and the top of the core. The pin order is written by the project's floorplan scripts and is part of the hand-off.

Routing of the block uses M1 to M7. M8 and M9 carry the block's power straps, and the chip's grid must connect to them from above.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous, and both must run while their resets are asserted. Each reset may be asserted asynchronously. It is released inside the block through a two-flop synchronizer, so the block leaves reset two or three cycles after the pin.

The memory network's port logic must be reset with ``core_rst_n``, so that no fill for a request sent before a core reset arrives after it. After either side's reset ends, that side must wait 16 cycles before its first transfer or credit.

Memory network
--------------

The network holds 4 fill credits at reset and the buffer holds 16 request credits and 8 writeback credits. No credit is granted at reset. The network must serve a read of a line after every writeback of that line sent in an earlier cycle. Fills may return in any order.

Lanes
-----

The lanes must keep the tags of outstanding loads distinct across all four element positions. Responses may come at any position and in any order, and have no back-pressure, so the lanes must accept four responses in every cycle.

Scan
----

Scan shift runs at 10 ns on both clocks with ``scan_en`` high. ``scan_in`` and ``scan_out`` bits 0 to 71 belong to the partitions (12 chains for each line bank, 24 for the miss tracker) and bits 72 to 99 to the top's own chains. The scan flops of ASAP7 have only an inverting output, so shifted data is inverted once for each flop it passes, and a chain with an odd number of flops inverts.
