Top placed on its first RTL
===========================

The top (base revision) was taken through floorplan, scan, power grid and placement on its first RTL (commit 1c99ea4, before stage G was prepared a cycle ahead), with the line bank and the miss tracker as abstracts of their own placed runs of that time. The detail step ran ``repair_design`` only, with no setup repair, and the slack was reported with the flow's own constraints, in which ``scan_en`` is left free so that shift paths get hold repair later.

.. code-block:: text

   floorplan: core 581.90 x 284.85 um, macros 91821 um2, cells 4833 um2, utilization 58.3%
   placed vdb_top base: slow corner wns -374.8 ps, tns -265078.5 ps
   lane_rsp_data[223]/SE (SDFHx1_ASAP7_75t_L)  942.62 1287.39 -344.77 (VIOLATED)

Every one of the worst endpoints is a scan enable pin, reached from the ``scan_en`` port through a buffer tree of about 11,000 loads. In the func mode that sign-off judges, ``scan_en`` is held at 0 and these paths are not timed, so this figure is not the func-mode slack, which was not measured in this run. The next paths were the group queue and fill buffer data paths.

The outline is 584.06 x 287.01 um (167,632 um2), 2.03 to 1, with a 21.6 um west column, channels of 8.64 um and an 82 um strip. The partitions fill 58% of the core, and the top's own cells fill 9 to 10% of the rows, mostly in the strip above the tracker. Its picture was replaced by the run on the current RTL (``top-base-placed.rst``).

Not run on the top yet: setup repair, the func-mode report, the current RTL, and global routing, so the strip's congestion (design review finding 12) is still unmeasured.
