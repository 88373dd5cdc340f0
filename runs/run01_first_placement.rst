=====================================
Run 1: first synthesis and placement
=====================================

This was the first run of the full-size RTL (``LANES`` = 32) through synthesis,
floorplan and global and detailed placement, at the real clock, with scan flops
swapped in, both clock gates, 5% derates, the 10% SRAM derate and 28 ps of setup
uncertainty. Clocks are ideal at this stage.

Synthesis
=========

Synthesis mapped 52,005 cells, 10 of them SRAMs, with 6,350 um2 of standard cells and
7,639 flops. This is the count that sets ``LANES``. Every value from 16 to 32 is
accepted, but only 32 gives a pair every 8 cycles, and 32 already lands nearest the
planned 50,000 placed cells, so the build keeps 32.

Floorplan
=========

The scan swap runs ahead of floorplan sizing, so the core is sized on the netlist that
is placed. With 7,186 um2 of cells and 9,871.5 um2 of macros at 52%, the core is
221.724 x 147.690 um (52.09%) inside a die of 225.787 x 151.858 um. The keep-out
spans (179.442, 113.130) to (223.776, 149.850). The 0.8 W rule gives 177.39 um
against the 168.02 um that the north pair and its halo need, so the north pair stays
flush with the north edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - West edge to hash column
     - 13.99
   * - North pair to hash column
     - 14.04
   * - Hash column to south pair
     - 13.79
   * - Hash column to weight pair
     - 13.95
   * - North pair to even weight SRAM
     - 40.52
   * - Odd weight SRAM to south pair
     - 40.25

Pins: 294 on the west edge, 181 on the east edge below the keep-out, 127 on the
south edge.

.. image:: run01_placed.png
   :width: 600

Timing at placement
===================

The slow corner missed by 67.5 ps (TNS -4,376 ps over 320 endpoints). Hold before
repair was -5.0 ps, and the register domain had 504 ps to spare.

::

   Startpoint: feat_ready (input port clocked by core_clk)
   Endpoint: u_drain.feat_last$_SDFFE_PP0P_
                         425.0  425.0 ^ input external delay
                          46.7  494.2 ^ input181/Y (BUFx2_ASAP7_75t_L)
                          50.7  619.6 ^ _54357_/Y (AND3x4_ASAP7_75t_R)
                          65.0  781.6 ^ _93773_/Y (AND5x1_ASAP7_75t_R)
                          65.0  846.6 ^ _93774_/Y (AND5x1_ASAP7_75t_R)
                          30.6  941.6 ^ _93781_/Y (AND2x2_ASAP7_75t_R)
                                -67.5   slack (VIOLATED)

Synthesis had folded ``feat_ready`` into the compare that decides the last row and
into the row counter, about ten levels deep, because it does not know the late
arrival of a port. The second worst group (-26 ps) is the hash unit's 32-bit key
compare, whose hit selects 128 feature bits through a buffer tree.

The drain now keeps the load enable, the next row number and the last-row flag as
separate nets, so that ``feat_ready`` stays two gates from the load enables. The hash
compare is left to repair. Run 2 measures the result.
