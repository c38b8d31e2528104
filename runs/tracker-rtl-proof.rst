Miss tracker RTL proof
======================

Sign-off's RTL check on the base tracker's final layout (netlist of RTL 453b7a0, flow of ce436da) proved 455 of 473 outputs and 831 of 6,731 register next states, and found no partner by name for 1,478 RTL registers. The check pairs registers by name, and a next state that reads an unpaired register cannot be proved. The line bank passes the same check.

Cause
-----

The tracker declares 43 unpacked arrays, which read_slang hands to Yosys as memories. Inside ``synth``, ``memory -nomap`` packs words of 20 of them into wider words (opt_mem_widen) before they are mapped to flops, and the flops are then named after the packed word. Netlist ``held_retire_count[1][0]`` holds RTL ``held_retire_count[8][0]``, for example.

.. code-block:: text

   Widening base width of memory held_retire_count in module vdb_miss_tracker by factor 8.
   Widening base width of memory a_dirty_older in module vdb_miss_tracker by factor 2.
   Widening base width of memory u_places.place_line in module vdb_miss_tracker by factor 8.
   Performed a total of 20 transformations.

Of the 1,478 registers, 1,096 are words of packed arrays (``held_load_mask`` and ``held_store_mask`` 640, ``u_places.place_line`` 136, ``u_overflow.row_entry`` 84, ``held_retire_count`` 70 and smaller ones). Another 101 were merged with an equal register by opt_merge, one is constant, and 280 have the same name in both designs but were left unpaired while the arrays were mismatched. The unproved next states follow from the pairing: 5,871 are unmatched and 23 of the 29 that differ are names that now belong to another RTL bit.

Mapping the memories to flops ahead of ``synth`` removes the packing. On that netlist every register has a partner and every output is proved, and 37 next states still differ, all behind one merge, with 36 more undecided. ``u_places.head`` is one-hot and ``head_index`` is encoded from it, so ``head[4]`` and ``head_index[2]`` have equal next states and share one flop, which the check does not pair. The synthesis script keeps those two flops apart.

Result
------

The check was run on tracker netlists synthesised by the flow's script in a separate folder from the current RTL, each linked into an unplaced database, with a copy of the tracker's sign-off configuration whose netlist and database entries point at it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs proved
     - Next states proved
     - RTL registers without partner
     - Time
   * - Final layout (453b7a0)
     - 455 of 473
     - 831 of 6,731
     - 1,478
     - 610 s
   * - Synthesised, script before the change
     - 463 of 473
     - 834 of 6,731
     - 1,475
     - 693 s
   * - Memories mapped first
     - 473 of 473
     - 7,924 of 7,997 (37 differ, 36 undecided)
     - 0
     - 466 s
   * - Memories mapped first, place head kept
     - 473 of 473
     - 8,001 of 8,001
     - 0
     - 183 s

.. code-block:: text

   PASS  rtl          5 of 5 items passed, 183 s
   outputs    473 of 473 outputs proved equal to the RTL
   registers  8001 of 8001 registers' next states proved equal to the RTL
   clocks     7948 of 7948 registers' clocks and edges proved equal to the RTL
   resets     7948 of 7948 registers' resets and sets proved equal to the RTL

The change adds one flop (``u_places.head[4]``). The tracker's netlist came to 61,340 cells and 6,833.5 um2 against 60,584 and 6,791.5 um2 from the same RTL with the old script, within ABC's spread between runs. The top's netlist from the new script is identical byte for byte, since the top has no memories.

Not run: the tracker's layout from the new netlist, and the equiv, gatesim and structure checks on it. The tracker's final layout still carries the old netlist, so its rtl item stays open until it is rebuilt.
