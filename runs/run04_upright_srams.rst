=====================================================
Run 4: upright SRAMs, clock tree and routing attempt
=====================================================

Run 3 stopped in global routing because the turned 256x128 SRAMs left their M4 pins on an
edge that no M4 track enters. This run stands every SRAM upright: the hash column stays at
the west, and the weight pair and both partial-sum pairs stand east of it, back to back,
with four pin channels of 23.35 um (review row S5). The run used the same netlist as
run 3, synthesized again from the same RTL.

.. image:: run04_placed.png
   :width: 600

Floorplan
=========

The first floorplan put the pairs' tops at the keep-out's south edge. pdngen then stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (205.2000, 113.9310) - (226.8540, 115.0290) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The halo of ``u_psum[3]`` cut the last rail under the keep-out, and the piece east of the
macro had no strap to reach. The pairs now end two microns and a row below the keep-out,
at 25.9 to 109.9 um above the core's south edge, and the grid builds.
``check-floorplan`` passes its 112 checks, with channels of 13.99 um (west) and 23.35 to
23.67 um.

Clock tree
==========

The tree repair inserted 4,456 hold buffers, for 61,018 cells. ``reg_clk`` is delayed by
seven BUFx4 at its root. ``scripts/clock_skew.tcl`` on the tree database with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree means, ``core_clk`` / ``reg_clk`` (ps)
     - ``core_clk`` port registers from the mean (ps)
     - Limit (ps)
   * - SS
     - 446.8 / 472.2
     - 36.8
     - 47.2
   * - TT
     - 322.0 / 324.7
     - 30.1
     - 47.2
   * - FF
     - 251.3 / 240.4
     - 26.4
     - 47.2

Setup in the ``func`` mode at SS was +11.7 ps in the same session.

Routing
=======

Pin access and global routing completed, so the upright macros fix run 3's stop. Global
routing used 16.8% of the resources with no overflow (M2 30.4%, M3 27.4%, M6 17.4%).

On the global-route parasitics, setup missed by 96.0 ps (TNS -11,286 ps) and hold by
77.1 ps. The worst setup path starts at ``coord_ready``: its input buffer sits far from the
pin, so the port's driver carries 44 fF with a 358 ps slew and 209 ps of delay, and the
capture register's clock comes 95 ps before the tree's mean, to which the port budget is
referenced. On these parasitics the tree's mean insertion was about 516 ps, 50 to 70 ps over the
447 to 466 ps estimated when the tree was built. Repair after global routing went through 20
iterations in 25 minutes and cut hold TNS only from -1,369 to -979 ps, so it was stopped
and left to the ECO stage (``SKIP_INCREMENTAL_REPAIR``).

Detailed routing then stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_hash_unit.u_hash_bank\[0\].u_port.sram_rdata\[40\] in worker of routeBox ( 31920 103740 ) ( 35910 107730 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_187_core_clk_regs in worker of routeBox ( 31920 119700 ) ( 35910 123690 ).
   Error: detail_route.tcl, 54 DRT-0255

All twelve failures lie along the east edge of the hash column. Two faults were found
there. On every east-facing macro the last M5 strap of the macro grid lay over the M4 pin
edge, which also cost 421 M4 to M5 vias (PDN-0110, review row S8). The straps now start
1.2 um in, and the grid builds with no M4 to M5 via missing. Run 5 with that change alone
stopped in the same way, so the strap was not the cause of the stop. The hash banks stand
6 nm off the M4 track grid (bank 0 at y = 98.550 um, tracks at 0.012 + 0.048 n), while the
256x128 macros, at y = 28.080 um, have every pin on a track. M4 wires must stay on their
tracks, so each hash-bank pin could only be left by a via, and about 140 such vias a bank stand
in one column. Every macro is now lowered onto the track grid after it is placed.

Changes for run 5
=================

The first attempt at run 5 had the first, third, fourth and fifth changes below and
stopped in detailed routing with the same DRT-0255 errors. The second attempt has all
five.

.. list-table::
   :header-rows: 1

   * - Cause in run 4
     - Change
   * - Macro strap over the pins of east-facing SRAMs
     - Macro straps from 1.2 um (``flow/pdn.tcl``)
   * - Hash-bank pins 6 nm off the M4 tracks
     - Macros lowered onto the M4 track grid (``flow/floorplan.tcl``)
   * - Port buffers left between pin and logic
     - ``flow/io_buffers.tcl`` moves them to their pins before detailed placement
   * - Routed clock tree slower than its estimate on M5
     - Clock routing from M5 up (``MIN_CLK_ROUTING_LAYER``)
   * - Repair after global routing too slow
     - Repair moved to the ECO stage on the extracted routing

Not run: detailed routing to the end, extraction, the ECO stage, GDS and sign-off.
