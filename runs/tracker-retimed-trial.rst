Miss tracker retimed, trial placements
======================================

These runs placed the tracker in a separate build on the 118.0 um square, with the 170 ps fill head budget, to judge the retiming of commit 453b7a0 before the outline grew to 122.8 um. Base was placed with the first three changes below, prefetch with all four.

- Entries keep their sent, retiring, complete and tag-written flags, retire counts and load and store masks in held registers. A registered allocate clears them and the registered fill write and fill done set them, so the late allocate and fill decisions drive a handful of flops in place of about 600, and ``entry_complete`` is no longer an endpoint of the fill paths.
- The free list registers its keep decisions and its two candidates, and picks the heads after the edge (84 more flops).
- In the row branch, a fill has answered every load when every filled row was already filled in the previous cycle and at most four rows are filled, which needs no ranking of rows.
- The fill answer registers hold the row results, the column positions and the selected load tags; the tag selection and the column encoding follow the edge and feed only the response plan.

Each change is an exact retiming. A lockstep simulation of the previous RTL (41646d9) against the new one compared every output in every cycle over 4 seeds of 50,000 random cycles in each revision and found no difference.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells
     - Rows full
   * - Base on 41646d9, canonical build (``tracker-base-second-placed.rst``)
     - -85.1
     - -21,519
     - 1,023
     - 65,634
     - 57.7%
   * - Base, first three changes
     - -32.2
     - -5,980
     - 838
     - 67,217
     - 59.0%
   * - Prefetch on 41646d9
     - -194.2
     - -123,760
     - 2,000
     - 71,042
     - 61.6%
   * - Prefetch, all four changes
     - -35.5
     - -9,200
     - 870
     - 71,886
     - 61.9%

The worst base paths are the tag-write command outputs, a flop, an inverter and the output buffer on a long wire against the 850 ps output delay (-32 ps), and ``a_same_line_previous`` to the entry masks (-20 ps). In prefetch the allocation loop leads: ``a_same_line_previous`` through the allocation and ``reserve_line`` to ``u_places.place_line`` (-35.5 ps, 125 endpoints), with a chain of 11 repair buffers across the block, then ``victim_read_line`` (-34 ps) and ``fill_id_last`` to ``mem_request_line`` (-30 ps). Base was not placed on the fourth change, and neither revision on the new outline, in this session.

By module, the prefetch tracker maps to 65,800 cells (all LVT, no buffers): the top module's own logic 52%, the 40 entry payloads 22%, tag write 9%, the prefetch engine 6% and the overflow table 5%. The per-entry load ranks cost about 5,800 cells.
