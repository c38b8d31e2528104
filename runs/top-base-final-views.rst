Base top on the partitions' final views
=======================================

The base top was taken from its synthesised netlist (unchanged since ``runs/top-base-first-gds.rst``) to GDS against the final views and GDS of the partitions of ``runs/partitions-port-buffers.rst`` (line bank and tracker of commit 4368709). Floorplan, placement and the tree ran by the flow of commit 41e7c77 on 8 threads; routing and the final stage by that of d1ee960 on 12 threads. The commits between change only the line bank's placement and the route settings of the top. This top therefore holds the earlier line bank, not the one of ``runs/line-bank-driver-buffers.rst``, which was built in the same session.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, flow estimate
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
   * - Placed (150 ps slew limit; 10,398 buffers in 5,091 nets, 1,749 cells resized)
     - +20.4 / 0 (-46.0 before setup repair)
     - n/a
   * - After the tree and its repair
     - -77.5 / -5,000
     - -56.2 / -58.5
   * - Global route, 1,141 units of overflow, no repair
     - -328.7 / -141,004
     - -225.6 / -243.4

After the tree, the worst setup endpoints are clock gate enables in ``group_queue`` and ``fill_buffer`` and the tracker's ``fill_id`` inputs. On placement parasitics the top's 10,883 registers are clocked from 642 to 772 ps at the slow corner, and the partitions' clock pins from 405 ps (tracker) to 458 ps (``u_line_bank_0``), to which their own insertion of about 250 ps adds.

Global route
------------

The top keeps the 150 ps slew limit in placement (30464c8), and the first rows above the pin band again hold a dense line of the buffers at the partition pins (``pictures/vdb_top_base_final_views_placed.png``). After ten extra iterations (70 minutes) the global route kept 1,141 units of overflow, against 3,072 without the limit: M6 751, M4 322, M3 29, M5 26 and M7 13. The congestion report's cells lie in those first rows, at 214 to 218 um, mostly over ``u_line_bank_2`` (x from 420 to 455 um), and a few near x = 228 um.

With overflow left, the flow repaired timing outside the incremental route. Its setup repair began at -328.7 ps on 1,641 endpoints; it would then have run hold repair, which had not ended its first pass in 52 minutes on an earlier top, and a second global route of about the same 70 minutes. The run was stopped there. The top now goes on to detailed routing with the overflow and no repair at global route (``ROUTE_REPAIR_OVERFLOW=0``, d1ee960), and the route stage ran again from the tree.

The global route reads hold misses of up to 243 ps that the placement estimate did not show: the worst end on ``writeback_buffer.place_data`` registers behind a clock gate, whose clock arrives at about 1,075 ps on the routes' parasitics.

Detailed route
--------------

One iteration, as bounded (``vdb_top_DROUTE_END_ITER = 0``), took 54 minutes on 12 threads, sharing the machine, and peaked at 29.0 GB. It left 66,088 violations, 45,526 of them in the router's marker report, and no unrouted net.

Final layout
------------

The final stage placed 248,330 fill cells and streamed the GDS with the partitions' own, in 16 minutes. Its own extraction with the platform's rules, in func mode: setup -513.7 ps (TNS -230,488 ps) at the slow corner, hold -230.5 ps slow and -244.9 ps fast.

Own checks on the final layout:

- Target script (``make targets-vdb_top``): utilization 51.4% at freeze and 53.3% placed, 28 own chains holding all 10,972 of the top's flops, 2,100 of 60,689 cells SLVT (3.5%), 24 buses in pin order. On placement parasitics the top's registers are clocked from 600.4 to 819.4 ps (mean 689.3 ps), and each partition's flops, from its pin's arrival plus its view's insertion, 3.0 ps before (tracker) to 48.5 ps after (``u_line_bank_0``) that mean. Targets met.
- Scan shift simulation (``make scan-sim-vdb_top``): 100 chains through the top and the partitions, 37,657 flops, 256 bits a chain compared, all match.
- Flat timing of the hierarchy (``make flat-timing``, each level's final netlist with sign-off's extraction, one corner a session, 7 to 8 minutes each on 3 threads):

.. list-table::
   :header-rows: 1

   * - Flat timing, func mode
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Partitions' flops against the top's mean
   * - Slow corner
     - -519.9 / -3,069,801
     - -241.1 / -120,110
     - 26.8 to 115.1 ps before (top's registers 615.1 to 1,053.0 ps, mean 757.2 ps)
   * - Fast corner
     - -147.3 / -17,152
     - -250.2 / -225,237
     - 1.3 to 99.9 ps before

The worst setup of the flat run is on ``u_line_bank_3``'s outputs (-519.9 ps) and inputs (-456.7 ps), the worst hold on ``u_line_bank_1``'s outputs (-241.1 ps slow, -250.2 ps fast). On the routes' parasitics the top's registers are clocked up to 1,053 ps, about 230 ps later than on placement parasitics.

Sign-off
--------

A ``signoff run`` of every check but DRC and LVS (``--only``, ``--record``, 6 cores, 53 minutes) at commit a67a8c9 on this layout, with the pending list of 41e7c77:

- SIGNOFF FAIL, 19 checks passed, among them parasitics (failing on every earlier top), power (320.2 mW at the typical corner, each line bank and the tracker counted with their own runs' power), gate-level simulation, equiv, rtl, structure, crossings, grid, sdc, constrained, exceptions, coverage and mutants. The only failures were the pending rows of power, parasitics and record, which now pass; those rows are removed.
- Slack: setup -513.7 ps at the slow corner on 2,073 endpoints (``u_line_bank_3/read_data[192]`` to ``lane_rsp_data[192]``), output setup -464.9 ps (``u_line_bank_3/scan_out[2]`` to ``scan_out[62]``), hold -230.5 ps slow, -237.0 ps typical and -244.9 ps fast (``u_line_bank_1/victim_data[221]`` to ``writeback_buffer.place_data[733]``, up to 4,878 endpoints), and pulse width -169.8 ps at ``writeback_buffer.place_line[146]``'s clock pin.
- Clocks: port skew 156 ps (``mem_wb_address[32]`` clocked at 913 ps against the mean of 757 ps), and clock slew up to 588 ps at the typical corner on 1,007 clock pins. The leaf that clocks ``writeback_buffer.place_line[146]`` runs 141 um across the strip to 14 registers from one ``BUFx12``, behind the clock gate of writeback place 4; the tree builder's clusters did not split it.
- Electrical: 3,031 pins over the 320 ps slew limit at the slow corner, the worst on that leaf (604 ps), and ``scan_out[79]``, ``[84]``, ``[87]``, ``[90]`` and ``[95]`` driven straight from their chains' last flops (this layout was stitched before a67a8c9).
- IR: 2.76% on VDD (19.4 mV) and 2.66% on VSS, both inside ``u_line_bank_1``, with ideal supplies at the top's 27 and 28 M9 pin shapes; the limit is 1.5%.
- Routing: 57,264 markers in sign-off's list, 42 of 46 items failing, 13,269 shorts. The check ran the router's checker on 8 strips at three tile sizes, about two minutes a strip (49 minutes).
- Levels: the partitions' runs in the build folder end SIGNOFF FAIL on pending rows removed since.

LVS ran in a run of its own with 2 cores. After 50 minutes, while the run above was also in its mutant and routing checks, the machine ran out of memory and the kernel stopped it, at 28.4 GB. Run again alone with 4 cores, it grew to 49.0 GB in 44 minutes and was stopped the same way, with no result. The machine has 47 GB, so the top's LVS is listed as a fault of the command (``tool:``). No own check stands in yet; the routing check's 13,269 shorts show that this layout would fail it in any case. DRC was not started: an earlier run finished 6 of its 320 windows in 15 minutes on 8 cores (``top-base-first-gds.rst``).

What this shows
---------------

- The top's hold misses come with the routes: the placement estimate after the tree read -58.5 ps, the global route -243.4 ps. On the routes' parasitics the top's registers are clocked up to 1,053 ps (flat timing), against 819 ps on the placement's, and the worst hold endpoints are registers of the writeback buffer behind its clock gates, one of whose leaves runs 141 um across the strip. Splitting such leaves, and repair after the routes, are the next steps.
- The top's supply is fed only at its M9 pin shapes, and the drop inside a line bank is 2.76%: the grid above the partitions needs more feed points or wider straps.
- The overflow above ``u_line_bank_2``'s pins stays, with the 150 ps limit, at 1,141 units (1,281 on the second top).

Second top, on the new line bank
--------------------------------

A second top was started in the same session in a build folder of its own, against the line bank of ``runs/line-bank-driver-buffers.rst`` and the same tracker, by the flow of a67a8c9 (its scan stitch buffers the top's 28 ``scan_in`` and 28 ``scan_out`` ports). Flow estimates, slow corner: placed +22.6 ps; after the tree -53.6 ps setup, -64.6 ps slow and -47.7 ps fast hold; global route 1,281 units of overflow (M6 951, M4 267), -362.1 ps setup and -371.3 ps fast hold. Its detailed route was held back at the saved global route so that LVS of the first top could have the memory, and ran from there once that had ended (``ROUTE_DETAIL_ONLY=1``): one iteration in 37 minutes on 14 threads, 28.8 GB at its peak, 45,292 router markers. The final stage's extraction reads -440.4 ps of setup and -358.4 ps of hold.

On that layout, sign-off's electrical check alone (``--only electrical``) passes its port buffer item, which failed on the first top, and fails only on slew (3,078 pins at the slow corner, the worst a writeback buffer clock pin at 666 ps). The scan shift simulation passes through all 100 chains (37,657 flops). No other check has been run on it.
