Line bank: driver buffers at weak gates, and eight detailed iterations
======================================================================

The line bank was built again from its global placement by the flow of commit cce5d2b (synthesis, floorplan, power grid and global placement are those of ``runs/partitions-port-buffers.rst``, whose stamps did not change), on 7 threads, in a build folder of its own so that the top of the same session kept the earlier bank's views.

Cause
-----

The earlier layout's worst path at sign-off (-95.2 ps) ran through an ``AOI221x1`` that drove 23.2 fF to an SRAM at 358 ps of slew. Placement had repaired only to Liberty's 320 ps limit, since the tighter 150 ps limit made repair_design string a buffer every 7 um along such wires (``runs/partitions-port-buffers.rst``). A weak gate then drove a long wire on its own.

Change
------

Before repair_design, each net whose driver is an ``xp`` gate and whose pins span a half-perimeter of 30 um or more gets a ``BUFx6f`` beside that driver, and the repair then works to 150 ps (``flow/place.tcl``, line bank only). This is the trial of the earlier record's last row, now a step of the flow.

The first run of the new placement lost the gain at global route: setup repair there took out 92 buffers (the resizer's unbuffering move), and WNS went from -61.3 to -124.0 ps. It was stopped before detailed routing. The line bank's repair after the tree and at global route now keeps its buffers (``-skip_buffer_removal``, as the top does), and that run was started again from the tree.

.. list-table::
   :header-rows: 1

   * - Line bank, slow corner, flow estimate
     - Flow of ``partitions-port-buffers.rst``
     - Driver buffers (cce5d2b)
   * - Placed, after setup repair
     - -12.5 ps, TNS -247 ps
     - -4.9 ps, TNS -4.9 ps (260 driver buffers; 1,094 slew buffers in 583 nets)
   * - After the tree and its repair
     - -17.0 ps, TNS -363 ps, hold -20.7 / -34.9 ps
     - -31.2 ps, TNS -1,437 ps, hold -20.4 / -35.2 ps (-29.7 ps, TNS -951 ps in the first run, whose repair removed 123 buffers)
   * - Global route, repaired
     - -66.4 ps, TNS -4,770 ps, hold -18.9 / -32.3 ps
     - -49.4 ps, TNS -3,875 ps, hold -8.4 / -32.9 ps
   * - Final layout, the flow's own extraction
     - -94.8 ps, TNS -11,348 ps, hold -22.9 / -36.7 ps
     - -62.2 ps, TNS -8,320 ps, hold -9.4 / -34.1 ps

Hold is given at the slow and fast corners. After the tree the new placement reads worse, and its repair there ends 14 ps behind the earlier one; from global route on it is ahead.

The worst final path now starts at the input ``element_bank[7]`` (510 ps of external delay) and ends on ``columns[7]``'s ``wd_in[25]``: its last two stages are a ``BUFx8`` that drives 30.9 fF and a ``BUFx24`` that takes 105.8 ps to drive the wire to the far SRAM column. The ten worst endpoints are all SRAM write-data pins.

Detailed routing
----------------

The bound was raised from five to eight iterations (``vdb_line_bank_DROUTE_END_ITER = 7``). On 7 threads the iterations took 25, 25, 20, 10, 2.3, 0.9, 0.6 and 0.3 minutes (84 minutes in all) and left 21,371, 5,244, 4,908, 325, 64, 14, 10 and 10 markers. The last three changed little, so more iterations are not expected to clear them. The ten markers lie in three places: an end-of-line keep-out and spacing group on M2 at (45.2, 137.8) um, a spacing marker on M3 at (50.0, 40.0) um, and an end-of-line group with a short on M4 at (59.7, 105.3) um.

Sign-off
--------

A whole ``signoff run`` (``--record``, 8 cores, 34 minutes) at commit cce5d2b on this layout, with the pending list of 41e7c77:

- SIGNOFF OPEN, 23 checks passed, among them DRC (on the windows the deck drew), parasitics, power (72.0 mW, typical corner, 100% of 125,781 pins annotated), IR (0.72%, 5.03 mV on VSS; 0.40% on VDD), gate-level simulation, equiv, rtl, clocks and mutants (27 of 30, 20 of 20 in control logic).
- Open: routing, LVS, slack and electrical, each on a pending row.
- Slack: setup -62.8 ps at the slow corner on 388 endpoints (-95.2 ps on 570 before), output setup -41.2 ps on 66 (``lookup_state_stream[5]``), hold -9.7 ps slow on 5 endpoints, -25.0 ps typical and -34.0 ps fast on 20 (the tag SRAMs' ``ce_in`` and ``addr_in`` from the lookup inputs).
- Routing: the 10 router markers; LVS: the one short among them, on M4.
- Electrical: the slew items now pass (19 pins over the limit before). ``scan_out[0]`` and ``scan_out[11]`` meet their chains' last flops with no buffer; the ``scan_in`` ports pass, since on this layout each drives a single cell that later repair put there: a buffer on 6 of them and a hold cell (``HB4xp67``) on the other 6.

The pending rows of the line bank were rewritten from this run.

Own checks on the final layout
------------------------------

- Target script (``make targets-vdb_line_bank``): utilization 58.0% (52.6% at freeze), rows 40.9% full, 12 chains holding all 4,665 flops, 4,352 of 33,673 cells SLVT (12.9%), clock insertion 217.1 to 290.0 ps (mean 253.9 ps) on placement parasitics. Targets met.
- Scan shift simulation (``make scan-sim-vdb_line_bank``): 12 chains, 4,665 flops, 256 bits a chain compared, all match.

Scan port buffers
-----------------

Sign-off's electrical check had found 7 of the earlier line bank's and 14 of the tracker's ``scan_in`` ports joined to a flop with no buffer, and on this layout ``scan_out[0]`` and ``scan_out[11]``. A ``scan_in`` is unread and a ``scan_out`` tied when placement buffers the ports, so neither got a buffer there, and later repair buffered only some of their nets. The scan stitch now puts a ``BUFx4`` in the core beside each such port (commits 5c89fc2 and a67a8c9). Its first version left the new cells off the supply nets, and the placement checks stopped on the 48 unconnected supply pins; the stitch now joins them. On the tracker's global placement, all 24 ``scan_in`` ports then drive one buffer each and all 24 ``scan_out`` ports are driven by one buffer alone, where none had been; detailed placement with the ``scan_in`` buffers ended at -23.7 ps, as before. The layout of this record was stitched before either change.
