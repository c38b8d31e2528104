Integration
===========

``vdb_top`` is delivered as a hardened ASAP7 block that runs at 1.0 GHz on ``core_clk`` and 400 MHz on ``fabric_clk``. It contains four line banks and the miss tracker as hardened partitions, and its own logic in a strip above them. The ``base`` and ``prefetch`` revisions have the same outline, the same pins and the same line bank layout. The ports and their behaviour are given in the interface document, and the constraints and their exceptions in the constraints document.

**The block is not signed off.** Sign-off of the base top ends SIGNOFF FAIL, and the prefetch revision has not been routed. What is open is listed under Status at the end of this document. Every figure here is of the base layouts whose runs it names: the line bank of ``runs/outline-reshape.rst``, the tracker of ``runs/tracker-routability.rst`` and the top of ``runs/top-reshaped.rst``.

Outline
-------

Every level has its core 1.08 um inside its die on each side. The derivation of the sizes is in the specification (Floorplan).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - ``vdb_top``
     - 620.784 x 318.870
     - 618.624 x 316.710
     - ``make targets-vdb_top``, ``runs/top-reshaped.rst``
   * - ``vdb_line_bank``
     - 104.976 x 183.870
     - 102.816 x 181.710
     - ``make targets-vdb_line_bank``, ``runs/outline-reshape.rst``
   * - ``vdb_miss_tracker``
     - 124.956 x 125.010
     - 122.796 x 122.850
     - the tracker's target script and sign-off run on the layout of ``runs/tracker-routability.rst``

The partitions stand in one row at the south of the top, all in orientation R0, with their north edges in line at 193.59 um. The top's own cells stand only in the strip above them, 124.2 um tall, whose lowest rows start 5.4 um above the partitions' pins in these layouts (10.8 um in the flow since commit 2929e71, not yet built). The channels between the partitions, the west column and the margins hold no cells.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin in the top (um)
   * - ``u_line_bank_0``
     - ``vdb_line_bank``
     - 22.896, 9.720
   * - ``u_line_bank_1``
     - ``vdb_line_bank``
     - 138.672, 9.720
   * - ``u_miss_tracker``
     - ``vdb_miss_tracker``
     - 254.448, 68.580
   * - ``u_line_bank_2``
     - ``vdb_line_bank``
     - 390.528, 9.720
   * - ``u_line_bank_3``
     - ``vdb_line_bank``
     - 506.304, 9.720

The prefetch revision is held to the base outline and pins by the target script and by ``make compare-revisions``, which also checks that both tops hold the same line bank layout. Neither has run on a prefetch layout yet, since there is none.

Pins
----

Every signal pin is a rectangle 0.2 um deep at the die edge, as wide as a wire of its layer (0.024 um on M4 and M5, 0.032 um on M6 and M7), centred on a routing track. The lane and memory pins lie on the north edge, 1,891 of them, alternating between M5 and M7. The AHB, clock, reset and scan pins lie on the west edge, 291 of them, alternating between M4 and M6. They stand only beside the strip, from 194.9 um up to the top of the core, because over the partitions no horizontal layer is open to the top.

The north edge follows the spine's bit order. Each half of the fill and writeback data lies over the two line banks on its side, and the lane port and memory controls lie over the tracker. Every bus runs in bit order, which ``make targets-vdb_top`` checks (24 buses in order on this layout). The positions below are pin centres in the base layout. They depend only on the core and the tracker's position, both frozen, so the change of pin band in commit 2929e71 moves none of them.

.. list-table::
   :header-rows: 1

   * - North edge, west to east, x (um)
     - Pins
     - Ports
   * - 1.308 to 243.408
     - 512
     - ``mem_fill_data[255:0]`` and ``mem_wb_data[255:0]``, interleaved from bit 0, the fill bit first
   * - 243.756 to 250.640
     - 42
     - ``mem_req_valid``, ``mem_req_address``, ``mem_req_id``, ``mem_req_credit``
   * - 250.812 to 381.324
     - 773
     - lane elements 0 and 1, then ``lane_req_valid``, ``lane_req_ready``, ``lane_req_stream``, ``lane_release_valid``, ``lane_release_stream``, then lane elements 2 and 3
   * - 381.520 to 390.108
     - 52
     - ``mem_fill_valid``, ``mem_fill_id``, ``mem_fill_credit``, ``mem_wb_valid``, ``mem_wb_address``, ``mem_wb_mask``, ``mem_wb_credit``
   * - 390.444 to 619.472
     - 512
     - ``mem_fill_data[511:256]`` and ``mem_wb_data[511:256]``, interleaved in the same way

A lane element ``i`` takes 191 pins in this order: ``lane_req_element_valid[i]``, ``lane_req_store[i]``, its 40 address bits, 64 data bits and 10 tag bits, ``lane_rsp_valid[i]``, its 64 response data bits and 10 response tag bits.

.. list-table::
   :header-rows: 1

   * - West edge, north to south, y (um)
     - Pins
     - Ports
   * - 317.580 to 281.616
     - 86
     - ``hsel``, ``hready``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
   * - 281.196
     - 1
     - ``fabric_clk`` (M4)
   * - 280.784
     - 1
     - ``fabric_rst_n`` (M6)
   * - 280.332
     - 1
     - ``core_clk`` (M4)
   * - 279.952
     - 1
     - ``core_rst_n`` (M6)
   * - 279.516
     - 1
     - ``scan_en`` (M4)
   * - 279.056 to 194.892
     - 200
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to ``scan_out[99]``

Signals are routed on M2 to M7 inside the block, clocks on M4 to M7. The LEF obstructs every layer up to M7 over the whole outline except at the signal pins. M8 and M9 carry only the supply grid.

Clocks
------

``core_clk`` and ``fabric_clk`` are asynchronous. The only path between them is the AHB handshake, through synchronizers and registers held stable around them, and its routes are bounded at 1,000 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ps), func / shift
     - Registers
   * - ``core_clk``
     - west edge, M4, y = 280.332 um
     - 1,000 / 10,000
     - every register except those of the AHB subordinate, in the top and in every partition
   * - ``fabric_clk``
     - west edge, M4, y = 281.196 um
     - 2,500 / 10,000
     - the AHB subordinate and its side of the handshake (89 registers, scan chain 99)

``core_clk`` enters the top's tree in the strip, which clocks the top's registers and feeds each partition's own ``core_clk`` pin, on its north edge, through a branch of its own. Each partition has its own tree below that pin. The top balances the branches on each partition's mean flop latency, as the specification describes (Resets and clocks).

The table gives the clock arrival at the top's own registers in the final stage's extraction of the base top (``runs/top-reshaped.rst``). The port budgets below count from the mean, and the timing models carry the insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - slow
     - 390.8
     - 690.1
     - 959.6
   * - ``core_clk``
     - fast
     - 366.7
     - 440.8
     - 651.7
   * - ``fabric_clk``
     - slow
     - 77.9
     - 85.5
     - 93.9
   * - ``fabric_clk``
     - fast
     - 46.2
     - 51.0
     - 56.6

This spread of ``core_clk`` over the top's registers fails hold and port skew at sign-off (Status).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Synchronized to
     - Timing
   * - ``core_rst_n``
     - west edge, M6, y = 279.952 um
     - ``core_clk``
     - at most 1,000 ps from the pin to the synchronizer's first stage, no hold check
   * - ``fabric_rst_n``
     - west edge, M6, y = 280.784 um
     - ``fabric_clk``
     - at most 1,000 ps from the pin to the synchronizer's first stage, no hold check

Both resets are active low and may be asserted asynchronously. Each is released through a two-flop synchronizer of plain scan flops in its domain, so the block leaves reset two or three cycles after the pin rises. Both clocks must run while a reset is asserted. The partitions take the top's synchronized core reset.

The memory network's port logic must be reset with ``core_rst_n``, so that no fill for a request sent before a core reset arrives after it. The network sends no fill or credit before the 21st ``core_clk`` edge after ``core_rst_n`` rises, since the buffer can drop an earlier fill without returning its credit. An AHB transfer during a core reset is answered with ERROR, and during a fabric reset ``hreadyout`` is low.

Memory network and lanes
------------------------

The network holds 4 fill credits at reset, and the buffer holds 16 request credits and 8 writeback credits. No credit is granted at reset. The network must serve a read of a line after every writeback of that line sent in an earlier cycle. Fills may return in any order.

The lanes must keep the tags of outstanding loads distinct across all four element positions. Responses may come at any position and in any order and have no back-pressure, so the lanes must accept four responses in every cycle.

Scan
----

The block has 100 scan chains, each on one clock. A partition's chain runs from a top ``scan_in`` port to the ``scan_out`` port of the same number with no flop of the top in between.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops a chain
   * - 11 to 0
     - ``u_line_bank_0``, 12
     - ``core_clk``
     - 388 or 389
   * - 23 to 12
     - ``u_line_bank_1``, 12
     - ``core_clk``
     - 388 or 389
   * - 47 to 24
     - ``u_miss_tracker``, 24
     - ``core_clk``
     - 334 or 335
   * - 59 to 48
     - ``u_line_bank_2``, 12
     - ``core_clk``
     - 388 or 389
   * - 71 to 60
     - ``u_line_bank_3``, 12
     - ``core_clk``
     - 388 or 389
   * - 98 to 72
     - the top's own, 27
     - ``core_clk``
     - 403 or 404
   * - 99
     - the top's own, 1
     - ``fabric_clk``
     - 89

The chains hold 37,657 flops, and the longest holds 404, as the scan stitch reports them beside each layout (``scan_chains.txt``). Shift runs at 10 ns on both clocks with ``scan_en`` high. Every clock gate takes its test enable from ``scan_en``, so every gated register shifts. The scan flops of ASAP7 have only an inverting output, so shifted data is inverted once for each flop it passes, and a chain with an odd number of flops inverts. The stitch reports each chain's polarity in the same file, which the hand-off does not carry. ``make scan-sim-vdb_top`` shifts 256 bits through all 100 chains of the base top, and every chain matches (``runs/top-reshaped.rst``).

In functional mode ``scan_en`` must be held at 0. The functional constraints hold it and every ``scan_in`` at 0, since a ``scan_in`` reaches only scan inputs of flops, and they cut setup to every ``scan_out``. Shift mode times every chain, hold included.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, 57 straps of each net, 1.6 um wide, running north to south over the whole core. One strap of each net stands in every 10.8 um, the ``VSS`` straps centred at x = 5.08 um + k x 10.8 um and the ``VDD`` straps at x = 8.28 um + k x 10.8 um, for k from 0 to 56. The grid below them is given in the specification (Floorplan).

The static IR drop of a rail is bounded at 3% (21 mV at 0.70 V) from the top's M9 pins to any cell, counting 3 mW for each SRAM accessed every cycle. Each partition is held to 1.5% on its own, with ideal supplies at its M6 pins, which leaves at least 1.5% to the top's grid and the partitions' pins. The drop of the chip's own grid up to the M9 pins is not part of the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop
     - Worst node
     - Run
   * - ``vdb_top``
     - VDD 2.21% (15.5 mV), VSS 2.08% (14.6 mV)
     - ``u_line_bank_0`` (VDD), ``u_line_bank_3`` (VSS)
     - sign-off, ``runs/top-reshaped.rst``
   * - ``vdb_line_bank``
     - 0.55% (3.9 mV)
     - 
     - sign-off, ``runs/outline-reshape.rst``
   * - ``vdb_miss_tracker``
     - 0.26% (1.8 mV)
     - 
     - sign-off on the layout of ``runs/tracker-routability.rst``

Sign-off's power check gives 321.2 mW for the base top on ``test=workload``. Of that, 299.0 mW is the partitions' power from their own runs: 71.5 mW for each line bank, 59.0 mW of it in its SRAMs, and 12.8 mW for the tracker.

Timing at the ports
-------------------

Every port budget counts from the mean clock arrival at the block's own registers (Clocks). An input delay is the part of the cycle used outside the block ahead of the pin, and an output delay the part used outside after it. Every minimum delay is 0. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The clocks carry 30 ps of setup and 8 ps of hold uncertainty, and cells and nets are derated by 5% early and late.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``lane_*``
     - ``core_clk``
     - 500
     - 500
   * - ``mem_*``
     - ``core_clk``
     - 400
     - 400
   * - ``h*`` (AHB-Lite)
     - ``fabric_clk``
     - 1,000
     - 1,000
   * - ``scan_en``
     - both
     - 100
     -
   * - ``scan_in``, ``scan_out``, chains 0 to 98
     - ``core_clk``
     - 100
     - 100
   * - ``scan_in[99]``, ``scan_out[99]``
     - ``fabric_clk``
     - 100
     - 100
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 1,000 to the first synchronizer stage
     -

The lane, memory and AHB budgets, the driving cell and the load are the top's locked limits (``signoff/vdb_top.limits.toml``) for functional mode, and the sign-off configuration keeps them in shift mode. The scan budgets are set by the constraints and the sign-off configuration. The same values hold in both modes, and at the 10 ns shift period they bind nothing. In the base top's sign-off, output setup is met at every corner (``runs/top-reshaped.rst``).

Hand-off views
--------------

``make handoff-LEVEL REVISION=base`` writes the views of one level into ``build/handoff/REVISION/LEVEL/``, and ``make handoff`` writes those of all three levels. ``HANDOFF_DIR`` sets another folder in place of ``build/handoff``. The target runs no flow stage. It reads each level's final layout as it stands, and fails without writing the level's folder when an input is missing or does not belong to that layout: a partition's timing views written from another final database, or a top built on other views or GDS of its partitions than those in their build folders. The line bank has one revision, so the hand-off of either revision carries its base layout. ``make signoff`` writes the views of every level and revision after their sign-off runs.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Source
   * - ``LEVEL.gds``
     - Layout
     - The final stage's GDS. The top's holds the partitions' layouts.
   * - ``LEVEL.lef``
     - Abstract
     - For a partition, the abstract that the top reads. For the top, written from its final database with every layer up to M7 obstructed except at the signal pins, as for the partitions.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models
     - ``write_timing_model`` on the flow's extraction, one corner a session, with the flow's constraints and without the input driving cells, which it would count into every arc.
   * - ``LEVEL.v``
     - Netlist
     - The final netlist, without the physical-only cells.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics
     - Sign-off's extraction of the same final database where there is one, otherwise an extraction with the flow's rules. The target says which it used.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints
     - The level's SDC read on the final database after the parasitics, with ``SIGNOFF_MODE`` set to ``func`` or ``shift``, and written with every port delay resolved to its reference register.
   * - ``LEVEL_pins.txt``
     - Pin order
     - Every pin shape with its direction, layer, edge and centre in um, clockwise from the north-west corner, then the supply straps.
   * - ``manifest.txt``
     - Manifest
     - The commit and whether the working tree differed from it, the layout, sign-off's verdict on it, the source of each view and the sha256 of every file.

The views are valid at the three corners of the kit's standard-cell libraries, at which sign-off times setup and hold. The SRAM views are typical only at every corner, and the constraints derate them by 10%, so every figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
   * - ``slow``
     - SS, 0.63 V, 100 C
   * - ``typical``
     - TT, 0.70 V, 25 C
   * - ``fast``
     - FF, 0.77 V, 0 C

The kit has one set of extraction rules, so the three SPEF files of a level hold the same parasitics. Views written from a layout that is not signed off are estimates, and the manifest gives sign-off's verdict on the layout or says that sign-off has not judged it. No views have yet been written from the layouts of this document. The hand-off was last checked on the layouts of commit 0726d3b, by reading the views back.

Status
------

The design is not signed off. The whole sign-off run of each base level with ``--record`` ends SIGNOFF FAIL.

- ``vdb_line_bank`` passed 24 checks. Electrical failed, and routing, lvs and slack are open (``runs/outline-reshape.rst``).
- ``vdb_miss_tracker`` passed 21 checks. Clocks failed, and so did a pending row of drc that covered nothing and has since been removed. Routing, lvs, slack and electrical are open (``runs/tracker-routability.rst``).
- ``vdb_top`` passed 21 checks. Crossings failed on a setup cut that the SDC has since replaced by a case analysis, and the crossing check alone passes on the same layout. Routing, drc, lvs, slack, clocks, electrical and levels are open (``runs/top-reshaped.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Figure at sign-off
   * - ``vdb_top``
     - slack
     - setup -238.7 ps at the slow corner (``u_miss_tracker/result_served[3]`` to ``u_line_bank_3/lookup_line[39]``, 1,876 endpoints), hold -123.3 ps slow and -115.8 ps fast behind the writeback places
   * - ``vdb_top``
     - clocks
     - port skew 124.3 ps at the slow corner, clock slew 374.6 ps on 79 of 10,972 clock pins
   * - ``vdb_top``
     - electrical
     - 1,732 pins over the 320 ps slew limit at the slow corner, the worst at 508.0 ps
   * - ``vdb_top``
     - routing, drc, lvs
     - 35,412 router markers after two detailed iterations, 5,736 DRC markers, 1,302 LVS shorts
   * - ``vdb_top``
     - levels
     - both partitions' runs end SIGNOFF FAIL
   * - ``vdb_line_bank``
     - slack
     - setup -72.7 ps, output setup -26.0 ps, hold -51.0 ps fast
   * - ``vdb_line_bank``
     - electrical
     - 2 pins at 358.2 ps over the 320 ps slew limit
   * - ``vdb_line_bank``
     - routing, lvs
     - 7 router markers, 1 LVS short
   * - ``vdb_miss_tracker``
     - slack
     - setup -168.3 ps, output setup -81.9 ps, hold -37.1 ps slow
   * - ``vdb_miss_tracker``
     - clocks
     - clock slew 61.7 ps on 3 of 8,025 clock pins, against 60 ps
   * - ``vdb_miss_tracker``
     - electrical
     - 11 pins over the 320 ps slew limit, the worst at 453.4 ps
   * - ``vdb_miss_tracker``
     - routing, lvs
     - 22 router markers in sign-off's list, 7 LVS shorts

IR drop, power, gate-level simulation, equivalence and mutants pass at the top. Also still open:

- The prefetch revision has not been routed at any level, so none of its figures exist.
- Flat timing of the whole hierarchy (``make flat-timing``) has not been run on these layouts.
- The top has no hold repair after global route. On a trial top it found 3,246 endpoints and had not finished in 20 minutes (``runs/top-reshaped.rst``).
- The flow of commit 2929e71 (a pin band of 10.8 um, eight routing iterations and the balancing of the clock gates in the top's tree) has not been built.
- Eight mutants survive the bench, as the test plan lists them.
- Release 1.0 has not been made.
