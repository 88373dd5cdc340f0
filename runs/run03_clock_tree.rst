=====================================
Run 3: clock tree and global routing
=====================================

This run takes the run 2 placement through the clock tree and into global routing. It
uses the clock-tree hooks for the first time: the ten SRAM clock pins are taken off
before the tree and hung on the nearest leaf of the register tree after it, the
``reg_clk`` root is delayed toward the mean insertion of the ``core_clk`` tree, the SDC is
read again with propagated clocks, and repair runs at the slow and fast corners.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Run time
     - 11 minutes, 6.2 of them in the post-tree hook
   * - Setup WNS at SS, flow view
     - +0.2 ps, TNS 0
   * - Hold WNS at FF, flow view
     - -0.7 ps after 3,581 hold buffers (before repair 1,617 endpoints, worst -65 ps)
   * - Cells
     - 64,419, 54% utilization
   * - ``reg_clk`` root delay
     - 10 BUFx4

``scripts/clock_skew.tcl`` on the tree database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean (ps)
     - ``reg_clk`` mean (ps)
     - Difference (ps)
   * - SS
     - 496.3
     - 534.5
     - -38.2
   * - TT
     - 353.7
     - 368.0
     - -14.3
   * - FF
     - 273.1
     - 273.4
     - -0.3

The trees stay within 47.2 ps of each other at every corner. The port registers of
``core_clk`` do not: at SS their insertion spans 469.8 to 548.2 ps, and the furthest lies
51.9 ps from the mean against the 47.2 ps limit::

   clock_skew: slow     core_clk  499 port registers, insertion 469.8 to 548.2, skew 78.4, 51.9 from the mean (limit 47.2) FAIL

The same check fails as it should when the root delay is removed (``make
clock-skew-faults``: differences of 284.7, 210.1 and 167.1 ps).

The flow session read the tree difference as -18.4 ps at SS, about 19 ps from the fresh
session above. The cause is not known yet.

``scan_en`` missed the clock gates' SE pins by about 107 ps at the functional period, which
no repair can recover, so the post-tree hook drops setup checks from ``scan_en`` in the
flow alone. Sign-off's ``func`` mode holds ``scan_en`` at 0 and its ``shift`` mode runs at
5 ns, and neither sees that exception.

Global routing
==============

Global routing stopped at pin access on all six turned 256x128 SRAMs::

   [ERROR DRT-0073] No access point for u_accumulator.u_psum\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x128).

The macro's pins are 24 nm M4 squares on its long edge, and the macro blocks M4 over its
whole area. M4 runs horizontally, so once the macro is turned its pins lie along a
horizontal edge with no M4 track that enters them. Allowing vias from M5 in the pins did
not help. The four upright hash banks route. The fix is to keep the 256x128 macros
upright, which changes the floorplan of the design review's R12 and needs the same
review before the next run. Routing, fill, the final report, the ECO stage and the views
were therefore not run.
