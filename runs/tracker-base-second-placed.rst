Miss tracker, base revision, placed on the restructured RTL
===========================================================

This run placed the base tracker on the RTL of commit 41646d9 with the constraints of dcf9af2, on 4 threads, in the canonical build folder. Synthesis took 8 minutes, global placement 17 and the detail step with repair 13.

The RTL picks each bank's tag-write entry and request in parallel and selects among the four, and every entry ranks its own load slots from its registered mask, so that ``fill_id`` only selects results. Synthesis keeps the SLVT libraries at their real area for the tracker, which gives 13.1% SLVT cells where 0.4% came out before. The fill head inputs (``fill_valid``, ``fill_id``, ``fill_slot``) have an input delay of 170 ps in place of 270, since the top keeps their registers beside the tracker's fill pins (constraints document, Registered partition ports). Placement repairs slew to 150 ps before setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells
     - Rows full
   * - Placed on 984e065 (``tracker-base-placed.rst``)
     - -242.0
     - -305,819
     - 4,932
     - 59,720
     - 53.1%
   * - Trial on the new RTL with the 270 ps fill budget, own build
     - -201.3
     - -62,399
     - 1,054
     - 63,335
     - 55.3%
   * - This run, before setup repair
     - -433.9
     - -316,737
     -
     -
     -
   * - This run, placed
     - -85.1
     - -21,519
     - 1,023
     - 65,634
     - 57.7%

.. code-block:: text

   func     -85.1 ps  fill_id[2] -> entry_complete[19]/D
   func     -84.3 ps  fill_id[2] -> entry_complete[9]/D
   slow  hold  worst slack     -8.1 ps, total negative slack    -1977.7 ps
   fast  hold  worst slack    -10.0 ps, total negative slack    -3083.6 ps

The fill paths still lead: ``fill_id`` decodes, selects among 40 entries and reaches ``entry_complete`` through about 20 cells. The restructuring costs about 5,700 cells, so the rows are 57.7% full against 53.1% before; the target of 53% at freeze belongs to the prefetch revision on this outline and is now exceeded there too (``runs/README.rst``). The picture is ``pictures/vdb_miss_tracker_base_placed.png``.
