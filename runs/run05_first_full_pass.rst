==========================
Run 5: first pass to GDS
==========================

Run 5 takes the run 4 netlist to GDS with the changes that run 4 called for: macro straps
1.2 um in from the macro edge, every SRAM lowered onto the M4 track grid, port buffers moved
to their pins before detailed placement, and no repair after global routing. It was built
in stages in a work folder of its own and then moved to ``build/flow``. Its floorplan stage
ran before ``MIN_CLK_ROUTING_LAYER = M5`` was set, and ORFS stores the clock routing layers
in the database at that stage, so this run still routed its clocks from M4.

.. image:: run05_layout.png
   :width: 600

Placement and clock tree
========================

``flow/io_buffers.tcl`` moved 591 port buffers to their pins, the farthest by 138.5 um.
Setup at placement reads -10.4 ps (TNS -201 ps) in the flow's view, where ``scan_en`` into
the SE pins still counts. The tree repair inserted 4,842 hold buffers. ``reg_clk`` is
delayed by seven BUFx4, and ``scripts/clock_skew.tcl`` with placement parasitics gives
setup +6.4 ps in the ``func`` mode and:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree means, ``core_clk`` / ``reg_clk`` (ps)
     - ``core_clk`` port registers from the mean (ps)
     - Limit (ps)
   * - SS
     - 456.2 / 469.9
     - 30.4
     - 47.2
   * - TT
     - 327.3 / 323.1
     - 31.5
     - 47.2
   * - FF
     - 254.4 / 239.2
     - 30.6
     - 47.2

Routing
=======

Global routing used 17.0% of the resources with no overflow. On its parasitics, setup
missed by 99.9 ps with a TNS of -1,196 ps, against -96.0 and -11,286 ps in run 4: the
port buffers at their pins removed most of the input-port misses.

Detailed routing took 73 minutes on eight threads and 22 GB. It went from 15,855
violations after its first iteration to 3 after the eighth, and kept those three through
its remaining 41 iterations, about 25 of the 73 minutes:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_hash_unit.u_hash_bank\[2\].u_sram.u_macro net:u_hash_unit.u_hash_bank\[1\].u_port.sram_rdata\[0\]
       bbox = (32.7340, 76.9440) - (32.7580, 76.9920) on Layer M4

Each is the lowest pin of a hash bank, 48 nm above its bottom edge, against the top edge
of the bank below it, which it abuts. The next run leaves two M4 tracks between the banks.

The final report, with the extraction read into each corner, gives in the flow's view
(``scan_en`` free, port budgets fixed at the tree stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup WNS, ``core_clk`` (ps)
     - -68.3
     - +198.0
   * - Hold WNS, ``core_clk`` (ps)
     - -60.4
     - -68.0
   * - Setup and hold TNS, both corners (ps)
     - -206 and -1,388
     -
   * - Max slew violations
     - 164 pins, the worst -527 ps
     -
   * - Design area
     - 18,321 um2 (8,450 um2 of cells), 54% of the core
     -

The worst slew misses are at the inputs of output buffers that ``flow/io_buffers.tcl``
moved to their pins: the cell that drives each of them now carries the whole wire, and
nothing resized it after the move. The hook now runs ``repair_design`` after moving the
buffers. No ECO repair has run on this database yet.

Sign-off
========

The sign-off command ran on this database (``-D variant=base``) as two ``--only`` runs that
together cover every check, the function group and the rest, each in its own out folder:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, design, bench, coverage (100% of lines and branches), mutants (29 of 30 and 19
       of 20), gatesim, size, equiv, rtl, crossings, placement, macros, grid, power, drc,
       lvs, corners, parasitics, sdc, constrained, exceptions, goals
   * - Fail
     - slack, clocks, electrical, ir, routing
   * - Not applicable
     - frozen, antenna, rebuilt, levels, faults, record (figures written)

The first layout run also failed structure on five constant outputs and four unread
address bits, all of which the interface defines. They are now listed under ``[[allow]]``
with their reasons, and structure passes on the same database. The goal on
``bench_pair_cycles`` is measured by the bench and passed in the function run (8.000).

.. code-block:: text

   fail setup/func/SS: -0.002338 ns (at least 0), feat_ready to u_drain.feat_data[106]$_DFFE_PP_/D; 9 of 18090 endpoints miss
   fail output_setup/func/SS: -0.073081 ns (at least 0), u_hash_unit.coord_data[13]$_DFFE_PP_/QN to coord_data[13]; 2 of 225 endpoints miss
   fail hold/func/FF: -0.06795 ns (at least 0), u_drain.feat_data[42]$_DFFE_PP_/QN to u_drain.slot_bytes[2][66]$_DFFE_PP_/SI; 76 of 18088 endpoints miss
   fail port_skew/func/SS/core_clk: 0.12673 ns (at most 0.04715), u_drain.feat_data[134]$_DFFE_PP_/CLK at 0.5634, mean 0.4367; 8 of 508 port registers over
   fail slew/func/SS: 134 pins over; worst output536/A 0.8467 ns (at most 0.32)
   fail drop/VDD: 2.3223 % (at most 2), 16.3 mV at u_hash_unit.u_hash_bank[1].u_sram.u_macro (24.398, 87.744)
   fail drop/VSS: 2.3749 % (at most 2), 16.6 mV at u_hash_unit.u_hash_bank[2].u_sram.u_macro (24.398, 65.76)
   fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt

DRC passed on 74 of the die's 368 windows with the SRAMs as black boxes, and 38,022
markers in 17 rules that stock blocks also break were not judged. Power at the workload was
78.0 mW.

The project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` on ``6_final.v``
     - Pass: seven chains of 1,085 flops on ``core_clk`` and one of 946 on ``reg_clk``, two
       patterns each, no mismatch
   * - ``make reset-xcheck``
     - Pass on the RTL and the synthesized netlist
   * - ``make targets``
     - Pass on the Vt limits (RVT 77.2%, SLVT 16.6% of 61,357 logic cells), TT leakage
       1,390.4 uW, 54.48% of the core in cells and macros
   * - ``make clock-skew``
     - Fail: tree means within 13.4 ps at every corner, but ``core_clk`` port registers up
       to 126.7 ps from their mean at SS

Every miss is listed in ``signoff/pending``. Not run on this database: the ECO stage, the
hand-off views and leakage recovery.
