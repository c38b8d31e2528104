Constraints
===========

Every level is timed against ``core_clk`` at 1000 ps, and the top also against ``fabric_clk`` at 2500 ps. The two clocks are asynchronous. Each level has one SDC, ``constraints/<level>.sdc``, which serves both sign-off modes and the flow. Times are in ps and capacitances in fF, as in the ASAP7 Liberty.

Modes
-----

Sign-off reads the SDC once for each mode with ``SIGNOFF_MODE`` set. The flow reads it with ``SIGNOFF_MODE`` unset and gets the functional clocks with ``scan_en`` left free, so that the shift paths receive hold repair along with everything else. Setup from ``scan_en`` is cut in the flow, because shift mode is signed off at its own 10 ns period and a 1 ns setup check on every ``SE`` pin would only add buffers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``SIGNOFF_MODE``
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
   * - Functional
     - ``func``
     - 1000
     - 2500
     - held at 0
   * - Scan shift
     - ``shift``
     - 10000
     - 10000
     - held at 1
   * - Flow
     - unset
     - 1000
     - 2500
     - free, with the scan port delays

Port delays keep their functional values in shift mode, where they bind nothing at 10 ns. Note that OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so a plain OpenSTA session in shift mode reports the registers behind the clock gates as unclocked. Sign-off times them.

Clocks, variation and ports
---------------------------

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late. The SRAM views are typical only, so the cell delays of ``fakeram_256x64`` and ``fakeram7_256x32`` are derated by 10% instead. At the top the SRAMs are inside the banks, and their derate applies only where their views are loaded.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clock inputs included, and every output drives 10 fF. Every port of every level gets a ``BUFx4_ASAP7_75t_L`` of its own in placement, clock ports excepted; the scan ports get theirs in the scan stitch, since a ``scan_in`` is still unread and a ``scan_out`` still tied when placement buffers the others. Sign-off's electrical check asks for a buffer at every port that switches, and hold repair inserts no delay on a net that an input port drives, where the partitions' worst hold misses began. At a partition's input the buffer costs some of the boundary budget (10 to 20 ps for a BUFx4 at the slow corner). Timing views of a partition are written with ``SDC_NO_DRIVING_CELL`` set in the environment, because ``write_timing_model`` would count the clock port's driving cell into every arc.

Port delays count from the mean clock arrival at the level's registers. Each SDC sources ``/opt/signoff/sdc.tcl`` after the clocks, case analysis and loads, and passes ``at_mean_arrival`` to every ``set_input_delay`` and ``set_output_delay``. Before the clock tree this gives the bare clock. After it, with ``::clock_tree_built`` set to 1, it adds the reference pin of the register nearest the mean, so the flow must read the SDC again between clock tree synthesis and timing repair. Every minimum delay is 0, so each level repairs the hold of its own inputs, including the 50 ps hold of the SRAM pins that ports reach.

Top ports
---------

The budgets at the top are the specification's limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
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
     - 1000
     - 1000
   * - ``scan_en``
     - both
     - 100
     -
   * - ``scan_in``, ``scan_out`` of chains 0 to 98
     - ``core_clk``
     - 100
     - 100
   * - ``scan_in[99]``, ``scan_out[99]``
     - ``fabric_clk``
     - 100
     - 100
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - bounded at 1000
     -

Every chain holds the registers of one clock. The scan stitch sorts the clock domains by name and gives each at least one chain, so the 89 ``fabric_clk`` registers of the top fill chain 99, the last of the 100, and every other chain is clocked by ``core_clk``. Each scan port is timed against the clock of its chain only. Timed against both, a ``core_clk`` chain's ``scan_out`` also met the ``fabric_clk`` output delay through the 1 ns crossing bound, and in shift mode at sign-off ``u_line_bank_3/scan_out[4]`` to ``scan_out[64]`` missed that bound by 399.7 ps (runs/top-scan-constraints.rst). ``scan_en`` reaches both domains and keeps both delays. The 100 ps binds only in the flow, where the scan paths run at the functional period.

Planning figures
----------------

The partition budgets rest on the figures below at the slow corner, with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Register clock to output
     - 70 ps
     - ``SDFHx1`` driving a repeater, 51 ps, with margin for a heavier load
   * - Register setup
     - 30 ps
     - ``SDFHx1`` data setup, 27 ps
   * - SRAM clock to output
     - 240 ps
     - 218 ps in the typical view, plus 10%
   * - SRAM setup
     - 50 ps
     - both SRAM views
   * - Repeated wire
     - 65 ps per 100 um
     - see below

A wire with ``BUFx12f_ASAP7_75t_L`` repeaters every 100 um, timed in OpenSTA with the platform's layer resistance and capacitance, takes 57 ps per 100 um on M4, 53 on M5 and 45 on M6. The budgets use 65, since repeaters can't always sit at their best spacing.

The distances assume the following floorplan. The die is about 550 x 270 um, with an 80 um strip of top logic along the north edge and the partitions in one row below it, in the order ``u_line_bank_0``, ``u_line_bank_1``, ``u_miss_tracker``, ``u_line_bank_2``, ``u_line_bank_3``. A bank is about 100 x 176 um and the tracker about 82 x 82 um, each with its pins on its north edge, and a 20 um column at the west end holds the AHB subordinate, the synchronizers and the scan connections. G, the response registers and the store data register are taken to sit in the strip above the tracker, and a bank's lookup and command pins near its tag SRAMs in the middle of its north edge.

The layout differs from these assumptions in its sizes. A bank is 104.98 x 183.87 um and the tracker 124.96 x 125.01 um, the channels are 10.8 um, and the strip is 124.2 um tall, since 80 um did not route (see the design review, finding 12). The die is 620.78 x 318.87 um (``runs/top-reshaped.rst``). A register at the strip's north edge is 43 um further from the partition pins than in an 81 um strip, which costs about 28 ps at the repeated-wire rate. The row of partitions runs from 22.9 to 611.3 um, 588.4 um against the 530 and 540 um of the table, which adds 30 to 40 ps to the routes across the row at the same rate. The partition delays below still rest on the table's distances and have not been set again for these.

.. list-table::
   :header-rows: 1

   * - Route
     - Length (um)
     - Delay (ps)
   * - Strip centre to the tracker's pins
     - 60
     - 40
   * - Tracker's result pins of one bank to the middle of an outer bank
     - 200
     - 130
   * - Strip centre, or the tracker's shared command pins, to the middle of an outer bank
     - 245
     - 160
   * - Strip centre to the far end of an outer bank
     - 290
     - 190
   * - Any register of the strip to the tracker
     - 300
     - 195
   * - Across the row (fill and writeback buses)
     - 530
     - 345
   * - West column to the far end of ``u_line_bank_3``
     - 540
     - 350

Delays are rounded to the nearest 5 ps. When the placed top shows other distances, the partition delays are set again by the same arithmetic.

Unregistered boundary paths
---------------------------

Each of the three paths that are registered on one side only has 730 to 740 ps from the launching clock pin to the capturing pin, setup included. Of the rest of the cycle, 30 ps is the setup uncertainty and 230 to 240 ps is kept for the skew between the separately built clock trees of the levels and for routes longer than those assumed. The first plan kept 320 ps there and gave each path 650 ps. The placed line bank then missed its three shares by 80 to 90 ps, in the decode and in the wires to the SRAM pins and back to the north edge, so those shares were raised out of the kept time. A partition's delay on such a port is 970 ps less its own share, so that after its own 30 ps of uncertainty the partition has exactly its share.

.. list-table::
   :header-rows: 1

   * - Path
     - Launching side
     - Top wire
     - Capturing side
     - Partition delays
   * - Lookup
     - top 440 (register 70, G 210, wire 160)
     - in the top's share
     - bank 290 (address select and route 240, SRAM setup 50)
     - bank ``lookup_valid``, ``lookup_line`` input 680
   * - Lookup result
     - bank 520 (tag SRAM 240, compare and qualify 200, route 80)
     - 130
     - tracker 80 (route 50, setup 30)
     - bank ``lookup_*`` outputs 450, tracker ``bank*_lookup_*`` input 890
   * - Steering
     - tracker 120 (register 70, route 50)
     - 160
     - bank 460 (decode and select 200, route to the farthest column SRAM 210, SRAM setup 50)
     - tracker commands output 850, bank commands input 510

The tracker also takes ``lookup_valid`` and ``prefetch_taken`` from G, over 60 um instead of 245. The top's part is then 320 ps (register 70, G 210, wire 40), and the tracker's input delay is 640, which leaves it 330 ps. The tag writes (``tag_write_*``) leave tracker registers for the banks as well and take the steering shares.

G also reads tracker outputs in the cycle in which they change: the pass results (``result_*``), ``lookup_block`` and the prefetch queue head (``prefetch_valid``, ``prefetch_line``, ``prefetch_stream``). That path runs from a tracker register through G to a bank and has the whole cycle. The tracker gets 120 ps, as for its commands (output delay 850), and the bank its lookup share of 290, which leaves the top 560 ps for the two routes, the replay select and G.

Registered partition ports
--------------------------

Every other partition port has a top register or a west port's synchronizer at its far end. Its delay is the part outside the partition, rounded up to 10 ps, and the partition keeps the rest of the cycle. The fill head is the exception: in the tracker, fill_id selects among all 40 entries before the completion and answer registers, which took 100 ps more than its share in the first placements, so the top keeps its few fill head registers within 150 um of the tracker's fill pins and the tracker gets the 100 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Outside the partition
     - Delay
   * - Bank
     - ``element_data``, ``bank_id`` in
     - register 70, wire 190
     - 260
   * - Bank
     - ``fill_data`` in
     - register 70, wire across the row 345
     - 420
   * - Bank
     - ``read_valid``, ``read_data`` out
     - wire 190, OR of the banks and fill select 80, setup 30
     - 300
   * - Bank
     - ``victim_valid``, ``victim_data``, ``victim_mask`` out
     - wire across the row 345, OR of the banks 40, setup 30
     - 420
   * - Tracker
     - ``pass_*``, ``writeback_sent``, ``mem_request_credit``, ``quiet``, ``stream_*``, ``release_*`` in
     - register 70, wire 195
     - 270
   * - Tracker
     - ``fill_valid``, ``fill_id``, ``fill_slot`` in
     - register 70, wire 100 from the fill head registers, which are placed beside the tracker's fill pins
     - 170
   * - Tracker
     - ``victim_read_place``, ``victim_read_line``, ``allocate_prefetch``, ``evict_*``, ``response_*``, ``fill_done``, ``fill_dropped``, ``mem_request_valid``, ``mem_request_line``, ``mem_request_id``, ``event_*`` out
     - wire 195, event counter increment 175, setup 30
     - 400
   * - Both
     - ``core_rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - top port or synchronizer 100, wire from the west end of the strip 350
     - 450

``bank_id`` is tied at the top. It is timed like the store data instead of being excepted, which costs the bank nothing. A partition's ``core_rst_n`` comes from the top's core reset synchronizer and is an ordinary synchronous input.

Exceptions
----------

The SDCs hold no multicycle path, no clock group and no disabled arc. The only false paths within a clock are the setup cuts on the scan paths: the flow's own, which sign-off never reads, and the functional mode's, whose proof is the case analysis on ``scan_en``. Every exception has its reason in a comment beside it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - every level, ``func``
     - Functional mode. The flow leaves ``scan_en`` free instead, so that the shift paths are repaired too.
   * - ``set_case_analysis 1`` on ``scan_en``
     - every level, ``shift``
     - Every register takes its scan input.
   * - ``set_false_path -setup`` from ``scan_en``
     - every level, flow only
     - Shift mode times ``scan_en`` at 10 ns in sign-off, and functional mode holds it at 0. Hold from ``scan_en`` stays timed.
   * - ``set_false_path -setup`` from ``scan_in`` (partitions) or ``set_case_analysis 0`` on ``scan_in`` (top), and ``set_false_path -setup`` to ``scan_out``
     - every level, ``func``, once the chains exist
     - The case analysis holds ``scan_en`` at 0, so every scan flop's ``SE`` pin is 0 and its mux passes ``D``. A value on a ``scan_in`` port reaches only ``SI`` pins and is never captured. A ``scan_out`` carries the last flop of its chain to the next chain's ``SI`` or to the tester, and both take it only in shift mode. Without these, sign-off timed the scan ports of ``u_line_bank_3`` at the functional period (-204.0 ps setup and -399.7 ps output setup at 0726d3b), paths that the flow never repaired because its own mode cuts them. At the top a setup cut made the ``scan_in`` ports asynchronous inputs into the partitions' chains, which the crossing check then asked to be listed (72 crossings), so the top holds them at 0 instead. Shift mode times every chain, hold included. A synthesized netlist has no chain for these to match, so they apply only once scan flops or partition scan pins exist.
   * - ``set_false_path -setup`` from ``scan_in``, to ``scan_out``, to every ``SI`` pin and to the partitions' ``scan_in`` pins
     - top, flow only
     - The top's chains run up to 750 um across the strip. Their shift paths are timed at 10 ns in sign-off, and functional mode never selects them. Hold stays timed.
   * - ``set_input_delay 0`` on ``core_rst_n`` (core_clk) and ``fabric_rst_n`` (fabric_clk)
     - top
     - Makes the first stage of each reset synchronizer a timed endpoint. The maximum delay below replaces it on every path.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_rst_n`` and from ``fabric_rst_n``
     - top
     - Both resets are asserted asynchronously and reach only the first stage of their two-flop synchronizers. They have no input delay, and the bound keeps their routes short.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``fabric_clk`` to ``core_clk`` and back
     - top, both modes
     - The AHB handshake crosses through synchronizers (request and acknowledge) and through registers held stable around them (address, write data, direction, read data and refusal).

The crossing bound is one core period, the longest that the top's limits allow. The core side takes the held address and data at least two core cycles after the request reaches the first stage of its synchronizer, and the fabric side takes the read data and refusal at least two fabric cycles after the acknowledge does, so the bound leaves at least one core period of margin. The fabric side's eight busy cycles after a fabric reset also rest on this bound, since an acknowledge of the request that the reset cleared must have passed its synchronizer by then.
