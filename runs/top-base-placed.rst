Top placed on the current RTL, with setup repair
================================================

The top (base revision, RTL of commit ce13fe3) was taken through synthesis, floorplan, scan, power grid and placement with setup repair, on 4 threads. The partitions are the abstracts of their own placed runs (line bank on 84851aa, base tracker on 984e065), copied into the run's build folder so that the partitions were not rebuilt. Synthesis to the placed checks took about 40 minutes, of which the power grid took 6, global placement 14 and the detail step with repair 2.5.

Two constraint changes came with this run. First, the flow now cuts setup from ``scan_en``, from ``scan_in`` and to ``scan_out`` and to every ``SI`` pin, while hold on them stays timed. At global placement these chain paths were the worst of the top (``scan_out[88]`` at -807 ps, ``mem_wb_data[385]/SI`` at -392 ps), because chains of 403 flops run up to 746 um across the strip. Shift mode times them at its own 10 ns period in sign-off, and functional mode holds ``scan_en`` at 0, so they are not functional paths. Second, both resets got an input delay on their own clock. The first stages of the reset synchronizers were otherwise reported as unconstrained endpoints by ``check_setup``, although a maximum delay bounds them, which stopped the flow's checks.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Global placement, func mode
     - -308.9
     - -1,322
     - 15
   * - Legalized, after ``repair_design``
     - -140.0
     - -925
     - 22
   * - After ``repair_timing``
     - -22.1
     - -23
     - 2
   * - Placed, func mode
     - -22.9
     - -24.7
     - 2

.. code-block:: text

   func     -22.9 ps  fill_buffer.fill_id[4]/QN -> u_miss_tracker/fill_id[4]
   func      -1.8 ps  lane_req_address[150] -> pass_issue.fresh_slot_1[2]/D
   func       4.6 ps  lane_req_address[150] -> pass_issue.fresh_slot_1[1]/D
   slow  hold  worst slack     -1.5 ps, total negative slack      -38.5 ps
   fast  hold  worst slack     -6.1 ps, total negative slack    -1653.0 ps

The worst path runs from the fill buffer's head register to the tracker's ``fill_id`` pin, which the tracker's abstract gives a setup of its own, and the next ones from the lane inputs into stage G. fabric_clk has over 1 ns of slack, and the bounded reset and crossing paths have 358 ps.

The core is 583.63 x 284.85 um (die 585.79 x 287.01 um, 166,248 um2). The partitions fill 59.5% of the core, and the top's 36,342 standard cells fill 9.7% of the rows, 0.9% of them SLVT. The picture is ``pictures/vdb_top_base_placed.png``.

Not measured in this run: the prefetch revision, the partitions on their current RTL, the clock tree and routing, so the strip's congestion (design review finding 12) is still unmeasured.
