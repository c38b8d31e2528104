Gate-level simulation of the partitions
=======================================

Sign-off's gate-level simulation runs the twelve testbench runs on the synthesised and the final netlist of a partition, with the rest of the design in RTL, from three random starts and from all ones. On the layouts of ``line-bank-first-gds.rst`` and ``tracker-base-first-gds.rst`` every such run failed in the first three core edges.

Cause
-----

All 816 testbench errors of the first line bank run fell at core edges 1 to 3 (360, 360 and 96), and none later:

.. code-block:: text

   ERROR at core edge 1: response with tag 44, which no outstanding load has
   ERROR at core edge 2: fill credit returned with no fill to match it
   ERROR at core edge 1: writeback of element 6a0b890890 with value 4ba47f0cd8d8d4e4, which no store since its last writeback has

The core reset reaches the registers through a two-flop synchronizer without a reset, so the top's registers are first reset at edge 3 and the ports carry power-up state until then. The testbench judged responses, writebacks and fill credits from edge 1, and copied the early writebacks into its shadow memory. It now judges nothing before the fourth edge of the first reset and sets its own state at time zero.

The runs from all ones, and most of the tracker's runs, then stopped on assertions in the tracker, the fill buffer and the pass issue. Their guard is the core reset after the synchronizer, which powers up at 1 in those runs, so they judged registers that no reset had reached. Each now also waits for a flag that the first reset sets. Synthesis drops assertions: the line bank's netlist is unchanged byte for byte, and the tracker's and the top's differ only in ABC's mapping. The layouts were not rebuilt.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``vdb_line_bank``
     - every run fails at edges 1 to 3
     - 24 of 24 items pass (96 runs)
   * - ``vdb_miss_tracker`` base
     - every run fails at edges 1 and 2
     - 24 of 24 items pass (96 runs)

Whole sign-off runs with these changes (``signoff run``, 6 jobs, about 40 minutes each, at commit 4993b36 on the same layouts) ended as follows:

.. code-block:: text

   SIGNOFF OPEN vdb_line_bank (not signed off): 19 passed; open: routing, power, ir, drc, lvs, parasitics, slack, electrical
   SIGNOFF OPEN vdb_miss_tracker-base (not signed off): 17 passed; open: rtl, routing, power, ir, drc, lvs, parasitics, slack, electrical

Every open item is a row of ``signoff/pending``, with the figures of the earlier run, which this run repeated. The top's gate-level simulation was not run, since the top has no routed netlist.
