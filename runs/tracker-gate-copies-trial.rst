Miss tracker: copies of the tag clock gates (trial, not taken up)
=================================================================

The base tracker's worst setup paths after the clock tree end on the enable pins of its 40 tag clock gates (``entry_payload[N].u_payload.u_tag_gate.gate``), -118.1 ps in the flow's estimate of ``runs/partitions-port-buffers.rst``. This trial started from that run's detailed placement (flow of commit 00af769), outside the committed flow, with the tree stage run on 4 threads.

Cause
-----

Each tag gate clocks 80 registers (the 80 bits of one entry's tag), and they lie over about 85 x 68 um of the 123 um core, because each bit sits with the comparators of its column. Below the gate the tree builder put three levels of ``BUFx12``: on one path the gate's clock pin saw the clock at 113 ps and the register at 222 ps. The enable is timed to the gate's own clock pin, so every enable path loses the subtree's delay, and the enable logic is about 900 ps long (24 cells from ``a_same_line_previous`` or ``allocate_valid``).

The 40 line gates clock 36 registers each, over about 30 x 48 um, and none of their enables was among the failing endpoints.

Trial: a copy of the gate for each group of registers
-----------------------------------------------------

The registers of each gate with more than 20 were split in halves across their longer side until each group held 20 or fewer, and each group got a copy of the gate (``ICGx1``, on the same clock, enable and test enable), placed at the group's centre before the tree: 80 gates, 160 copies.

.. list-table::
   :header-rows: 1

   * - Miss tracker, slow corner, flow estimate
     - Flow of ``partitions-port-buffers.rst``
     - Gates copied
   * - Placed (ideal clock)
     - -23.7 ps
     - -93.5 ps, TNS -12,585 ps, after the copies
   * - Tree built
     - -136.0 ps, TNS -11,696 ps
     - -196.6 ps, TNS -33,605 ps
   * - After setup repair (worst endpoint, five passes)
     - -118.0 ps, TNS -9,581 ps
     - -193.1 ps, TNS -51,783 ps

The copies' clock came only 27 ps later (142 ps against 115 ps), since the tree builder still put two to three levels below each one. The enable net now reached four gates across the tag field: its last gate, an ``OR4x1``, drove 21.3 fF at 175 ps of slew (110 ps, against 49 ps), and the gate's setup time rose from 37 to 64 ps with that slew. The trial was not taken up.

What the timing allows instead
------------------------------

With the same tree database (``cts.odb`` of the earlier run) and placement parasitics, in func mode at the slow corner:

- Paths from the 3,200 tag registers to other registers have at least 591.5 ps of slack (``answer_load_tag[45]``).
- Paths into them have -18.7 ps at worst (``entry_load_tag[709]/D``).
- Paths from the 1,444 line registers have 21.5 ps, so the line gates have no such room.

The tag gates' clock could thus come about 120 ps later, which would give their enables the time they lack and help the paths into the tag registers. The obstacle is scan: 13 of the 24 chains end on a tag register, and their ``scan_out`` paths already have 0.2 to 35 ps against the 450 ps output budget, so those chains would have to end elsewhere first. Neither step has been run.
