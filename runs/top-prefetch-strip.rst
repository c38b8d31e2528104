Prefetch top on the strip floorplan
===================================

The prefetch revision of the tracker and the top was carried through placement on the outlines and pins of the base revision, with the flow of commit 8f783a4 (west pins beside the strip, no rows below it) and the RTL of 74ff881. The tracker was placed and given its clock tree on 4 threads, and its timing views were written from the clock-tree database (``make place-vdb_top REVISION=prefetch ABSTRACT_SOURCE=cts``), one corner a session, with placement parasitics in place of extracted ones. The line bank's views are the final ones of the base revision.

.. list-table::
   :header-rows: 1

   * - Level and point, func mode, slow corner
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
     - Utilization
   * - Tracker, placed
     - -54.7 / -19,568.8
     - not repaired
     - 57.8%
   * - Tracker, after the tree and repair
     - -132.8 / -76,834.5
     - -84.2 / -49.3
     - not measured
   * - Top, placed
     - -81.6 / -1,308.5
     - +25.4 / +7.4, before hold repair
     - 51.1% at the floorplan, 53.0% placed

The tracker's worst endpoints after the tree are the enables of the entry payload's clock gates (``entry_payload[20].u_payload.u_line_gate.gate/ENA``, -132.8 ps), as in the base revision, where the tree clocks those gates about 150 ps early. Its tree's insertion at the slow corner is 197 to 302 ps, mean 249 ps.

At the top, the five worst paths run on the prefetch loop, from the tracker's prefetch queue head through G to a line bank's lookup address, and the ten worst endpoints are all lookup addresses. The worst of them are on ``u_line_bank_3``, the bank farthest east of the tracker's pins, and the worst on ``u_line_bank_0`` is -57.1 ps.

.. code-block:: text

   flow     -81.6 ps  u_miss_tracker/prefetch_line[23] -> u_line_bank_3/lookup_line[40]
   flow     -79.9 ps  u_miss_tracker/prefetch_line[23] -> u_line_bank_3/lookup_line[36]

The loop has the whole cycle from the tracker's register to the bank's tag SRAM, with 120 ps in the tracker and 290 ps in the bank (constraints document, Unregistered boundary paths). It misses by 82 ps at placement, 52 failing endpoints in all, against +20.5 ps for the base top on the same floorplan, where no prefetch head exists. The tracker's own utilization stays within the specification's 53% at freeze (52.1%, ``tracker-prefetch-third-placed.rst``).

Not run: the prefetch top's clock tree and routing, and the prefetch tracker's routing.
