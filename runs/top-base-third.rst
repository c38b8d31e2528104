Base top: whole sign-off of the second top, and a third top with no overflow
===========================================================================

Whole sign-off run of the second top
------------------------------------

The second top of ``runs/top-base-final-views.rst`` (flow of a67a8c9, GDS of commit 2f106d8's checkout, partitions of ``runs/line-bank-driver-buffers.rst`` and ``runs/partitions-port-buffers.rst``) was given a whole ``signoff run`` at 2f106d8 on 10 jobs, without ``--record``. The machine then had a 64 GB swap file beside its 47 GB of memory. The run was cut off by a stop of the machine about 65 minutes in, before its DRC, routing, levels and record checks had ended, so it has no verdict; the machine was replaced before its report folder could be read again, and the figures below are those its log printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, second top
   * - lock, size, design, placement, structure, crossings, equiv, grid, bench, coverage, macros, rtl, gatesim, parasitics, power, corners, mutants, exceptions, constrained, sdc
     - pass
   * - lvs
     - ended in 3,549 s with the swap file (about 28 GB of it in use): 2,201 shorts
   * - electrical
     - 3,078 pins over the slew limit at the slow corner, the worst ``writeback_buffer.place_data[2304]/CLK`` at 665.6 ps; the port buffer item passes
   * - slack
     - setup -466.0 ps at the slow corner (``scan_in[70]`` to ``u_line_bank_3/scan_in[10]``, 2,058 endpoints); output setup -400.4 ps (``u_line_bank_3/scan_out[4]`` to ``scan_out[64]``); hold -357.5 ps slow, -357.5 ps typical, -358.4 ps fast (``fill_buffer.fill_data[194]`` to ``writeback_buffer.place_data[2304]/SI``, up to 5,116 endpoints); pulse width -250.2 ps at ``writeback_buffer.place_data[2304]/CLK``
   * - ir
     - VDD 2.78% (19.5 mV), VSS 2.68% (18.7 mV), both inside ``u_line_bank_1``
   * - clocks
     - port skew 130 ps at the slow corner (``fill_buffer.place_data[816]``, 3,186 of 5,948 port registers over the limit); clock slew 655.9 ps at the typical corner on 967 of 10,972 clock pins
   * - drc
     - 139 of the deck's 408 windows done, on 9 KLayout processes at about five windows a minute, when the machine stopped
   * - routing, levels, record
     - not ended

Sign-off's LVS of the top thus runs on this machine once swap is there: it had been stopped by the kernel at 49.0 GB without it (commit c66c860), so the pending row that called it a fault of the command is replaced by the figure of the layout. The DRC pace puts the whole check at about 80 minutes on 9 processes.

Where the worst misses come from
--------------------------------

The worst hold, slew and pulse width misses sit on the writeback buffer's places. Each place's clock gate clocks its 550 or so registers over the whole 373 um of the strip, and the place registers were clocked up to 779 ps at the fast corner where the line banks that launch their data were clocked at about 270 ps. The leaf split of commit 32f8d7c cut each long leaf into runs of equal counts, which left gaps: one leaf kept ``place_data[2304]`` and ``[2306]`` at x 234 to 237 um and a clock load at x 326 um in one run, with the buffer at x 265 um driving 40 fF.

Third top: denser M8 and M9, long leaves cut, M4 to M7 held back
------------------------------------------------------------------

By the flow of commit 32f8d7c (M8 and M9 straps of each net every 10.8 um, was 21.6; twins of the leaf buffer on leaves over 60 um; 5% of M4 to M7 held back in global routing), from the second top's scan-replaced database, on 4 threads. Flow estimates, slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
   * - Power grid, global and detailed placement
     - 333, 728 and 194 s
     - n/a
     - n/a
   * - After the tree (46 twins on 43 leaves)
     - n/a
     - -53.6
     - -63.2 / -46.7
   * - Global route, no overflow (1,281 units on the second top), before repair
     - 27 min
     - -261.0
     - n/a
   * - After repair at global route (setup only)
     - n/a
     - -110.3 / -7,464
     - -185.1 / -210.5

The global route ended with no overflow, so the top's repair at global route ran inside the incremental route for the first time. The first detailed iteration had done 10% of its work in 4 minutes with 2,640 violations when the machine stopped; the run has no detailed route, and its build folder was lost with the machine.
