==============================
Concarneau-SCD integration
==============================

Concarneau-SCD is delivered as one flat ASAP7 macro, ``scd``, which contains ten SRAMs and
61,249 placed logic cells in run 12. Its data path runs on ``core_clk`` at 1.06 GHz and its
AXI4-Lite register slave on ``reg_clk`` at 530 MHz, or at 1.2 GHz and 600 MHz in the faster
grade described under Speed grades. The behaviour at the ports and registers
is described in *Concarneau-SCD interface*, and the clocking, resets, floorplan and power
grid in *Concarneau-SCD specification*.

The figures below come from run 12 (*Run 12: release run*), unless they name another run,
and each one names the report or script that gave it, so that you can take them again from
a later run. Run 12 is one ``make signoff`` from a clean checkout, and both the closed and
the leakage-recovered database give SIGNOFF PASS in it. What is measured lists its results
and what was not measured.

Speed grades
============

The macro comes in two speed grades with the same function, pins, outline, keep-out, grid
and bump pattern: ``scd`` at 1.06 GHz (release 1.0, run 12) and ``scd_fast`` at 1.2 GHz
(release 1.1, run 14). The rest of this document gives the 1.06 GHz grade's figures. The table sets the
two grades side by side. ``make signoff-fast`` builds the 1.2 GHz grade into ``build/fast``,
and its views into ``build/fast/views`` under the same file names as the 1.06 GHz grade's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``scd``, run 12
     - ``scd_fast``, run 14
   * - ``core_clk`` and ``reg_clk`` periods
     - 943 and 1,886 ps
     - 833 and 1,666 ps
   * - Stream budgets, in and out
     - 425 and 380 ps
     - 376 and 336 ps
   * - Register interface, each way
     - 1,040 ps
     - 1,040 ps
   * - Setup at SS, closed / recovered
     - +4.6 / +4.6 ps
     - +8.8 / +5.2 ps
   * - Hold at FF, closed / recovered
     - +9.7 / +9.9 ps
     - +7.2 / +7.2 ps
   * - Difference of the tree means at SS, TT, FF
     - 20.5, 3.7, 6.2 ps (limit 47.2 ps)
     - 37.2, 18.4, 7.8 ps (limit 41.7 ps)
   * - ``core_clk`` port registers from the mean at SS
     - 35.3 ps (limit 47.2 ps)
     - 31.6 ps (limit 41.7 ps)
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.67% / 1.61%, 83% of the 2% budget
     - 1.89% / 1.82%, 94% of the 2% budget
   * - Power at TT on the workload
     - 77.47 mW (57.06 mW SRAM)
     - 87.71 mW (64.48 mW SRAM)
   * - Logic cells
     - 61,249
     - 62,010
   * - Vt mix, closed database (RVT / LVT / SLVT)
     - 94.65 / 4.94 / 0.40%
     - 97.76 / 2.23 / 0.01%
   * - Vt mix, recovered database
     - 99.64 / 0.28 / 0.08%
     - 99.07 / 0.93 / 0.00%
   * - Cell leakage at TT, closed / recovered
     - 13.10 / 7.70 uW
     - 8.86 / 7.73 uW
   * - SRAM leakage at TT
     - 1,289.0 uW
     - 1,289.0 uW

The tree difference and port registers are ``make clock-skew`` on the ECO database, the Vt
mix and leakage ``make targets-recovered``, and the rest sign-off's. Run 14 is one ``make
signoff-fast`` from a clean checkout of commit ``0d2b047``. Both of its databases give
SIGNOFF PASS (``signoff/scd_fast.toml`` and ``signoff/scd_fast_recovered.toml``), also
under ``signoff run --release``, and every project check passes on them. Run 13, the
grade's first run, gave byte-identical databases and views.

Hand-off views
==============

``make views`` writes the views into ``build/views``. Every view comes from the
leakage-recovered database in ``build/flow/results/asap7/scd/recover``, and ``VIEW_SOURCE``
can name another results folder of the flow. The target has no prerequisites of its own, so
you run it after the stage that writes its database.

Run 12's views were written from its recovered database, which ``make recover`` built from
the closed database of its ECO stage (``build/flow/results/asap7/scd/eco``). Both databases
are signed off: ``signoff run`` gave SIGNOFF PASS on ``signoff/scd.toml`` (the ECO
database) and on ``signoff/scd_recovered.toml`` (the recovered database) in the same
invocation.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File in ``build/views``
     - Contents
   * - GDS
     - ``scd.gds``
     - Layout of the database, as the flow writes it
   * - LEF
     - ``scd.lef``
     - Abstract with the pins, the supply straps and the obstructions
   * - Liberty
     - ``scd_slow.lib``, ``scd_typical.lib``, ``scd_fast.lib``
     - Timing models at SS, TT and FF in the functional mode
   * - Netlist
     - ``scd.v``
     - Final Verilog netlist with the stitched scan chains, without filler and tap cells
   * - SPEF
     - ``scd_slow.spef``, ``scd_typical.spef``, ``scd_fast.spef``
     - Parasitics of the routed layout
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``scd.sdc``
     - Constraints of the functional mode (``func.sdc``, with the functional timing of
       ``scd.sdc`` written out in it) and of the shift mode
   * - Spare cells
     - ``scd_spares.csv``
     - From release 1.2: every spare cell's name, master, kind, cluster and place, and the
       clock leaf of each spare flop, written by ``scripts/spare_map.tcl`` (``make
       spare-map``). The specification's chapter on spare cells says how a metal-only
       change uses them.

The three SPEF files are copies of one extraction, because the ASAP7 kit has a single RC
set.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own,
with only that corner's libraries loaded, because with several corners loaded the fast
model took the slow clock-to-output. The session reads ``func.sdc`` with every
``set_driving_cell`` dropped, propagates the clocks and sets their source latency to 0.
With the driving cell kept on the clock ports, the model counted that cell into every arc
and read hold about 25 ps better than the layout has. ``func.sdc`` holds ``scan_en`` at 0,
so the shift mode is not modelled and ``scan_en`` has no arc.

``scd.sdc`` sources the installed sign-off tool's ``sdc.tcl``, which counts the port delays
from the mean clock arrival at the registers, so you read the constraints in a session
where that tool is installed.

Figures of the views
--------------------

``make view-figures`` reads the views and prints the outline, the pins by edge and layer,
and the worst port arcs of each stream at each corner from the Liberty models. It fails
when a view file is missing or empty, and ``make view-figures-faults`` shows that with
``scd_fast.lib`` left out. It also checks the abstract against the keep-out, as described
under Keep-out. ``FIGURE_VIEWS`` names another folder of views, and the table
is also written to ``build/checks/views/figures.txt``. On the views of run 12 it printed:

.. code-block:: text

   view_figures: outline 229.028 x 154.019 um, 35274.7 um2 (LEF SIZE)
   view_figures: edge     layer    pins   from um     to um
   view_figures: west     M4        294    65.196   125.388
   view_figures: east     M4        181     5.964   112.716
   view_figures: south    M5        127     2.028   226.476
   view_figures: total              602
   view_figures: VDD      M9         21 shapes
   view_figures: VSS      M9         21 shapes
   view_figures: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

The port arcs are given under Port timing of the models, and the clock insertion delays
under Clocks.

Outline and pins
================

The outline is fixed at RTL freeze. Coordinates are in µm from the die's lower-left
corner, from run 12's databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Run 12
   * - Die
     - 229.028 x 154.019 µm, 35,274.7 µm²
   * - Core
     - 224.964 x 149.850 µm, from (2.052, 2.160)
   * - Keep-out
     - (182.034, 114.750) to (227.016, 152.010), 44.982 x 37.260 µm
   * - Cells and macros in the core
     - 54.32% (``make targets-recovered``, both databases)

Pins are placed by edge. The pin script gives each group its stretch of the edge and the
placer orders the pins within it, so you take the exact positions from the LEF. The spans
in the table are the lowest and highest pin centers along each edge, from the LEF of run 12.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 8 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centers in run 12
   * - West
     - ``vox_*``, ``wgt_*``
     - 294
     - M4
     - y from 65.196 to 125.388 µm
   * - East
     - ``feat_*``, ``coord_*``
     - 181
     - M4
     - y from 5.964 to 112.716 µm, below the keep-out
   * - South
     - ``axil_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_*``
     - 127
     - M5
     - x from 2.028 to 226.476 µm
   * - North
     - None
     - 0
     -
     -

Signals inside the macro route on M2 to M7, and M8 and M9 carry only the supply mesh.

Keep-out
========

The north-east corner of the core, a fifth of the width by a quarter of the height, is
reserved for the NPU's thermal and process monitor, which the chip places beside its
hottest logic. The macro keeps the corner clear:

* A hard placement blockage covers the keep-out, and the rows are cut back to its west edge.
* Routing obstructions on M1 to M7 run from the keep-out's south-west corner to the die's
  north-east corner. The M1 and M2 obstructions start half a row higher, so that the rail
  along the keep-out's south edge still feeds the row below it. During the ECO stage's
  route the flow also blocks M1 and M2 from the rail's top edge up to those obstructions,
  so that no signal wire runs in that strip.
* No supply shape below M8 enters it, which the flow checks after building the grid. The
  macro's own M8 and M9 straps cross it.

You must place no cells there other than the monitor, and you must route no signal across
it on M1 to M7.

The abstract shows the keep-out as free. On each layer the LEF obstructs the outline less
the area from the keep-out's south-west corner to the die's north-east corner, and inside
that area only the shapes that the database has there on the same layer. In run 12's
recovered database these are the M8 and M9 straps with their vias, and on M1 and M2 the
9 nm of the rail along the keep-out's south edge. No signal wire enters the keep-out. A
placer that reads the LEF can therefore put the monitor in the keep-out, and you can route
to it on M1 to M7 across the die's north and east edges. Elsewhere the obstruction covers
the whole outline, so you connect your grid to the M9 pins and add no straps of your own
over the macro.

``make view-figures`` finds the keep-out in the database that the views come from
(``FIGURE_SOURCE``, by default the recovered database) and compares it with the
obstructions of ``scd.lef``. It fails when an obstruction on M1 to M7 covers any part of
the keep-out where the database has no shape, or when the database has no placement
blockage at the core's north-east corner. M8 and M9 are reported and not judged, because
the straps may cross the keep-out. ``make view-figures-faults`` shows the failure on an
abstract written by ``write_abstract_lef -bloat_occupied_layers`` alone, which obstructs
all 1,845.4 µm² on every layer. On the abstract of run 12's recovered database it printed
(µm²):

.. code-block:: text

   view_figures: keep-out (182.034 114.750) to (229.028 154.019) um, from the placement blockage to the die corner
   view_figures: 0 instances in the keep-out
   view_figures: keep-out 1845.4 um2, by layer (um2)
   view_figures: layer     obstruction     database       excess
   view_figures: M1              0.405        0.405        0.000
   view_figures: M2              0.405        0.405        0.000
   view_figures: M3              0.000        0.000        0.000
   view_figures: M4              0.000        0.000        0.000
   view_figures: M5              0.000        0.000        0.000
   view_figures: M6              0.000        0.000        0.000
   view_figures: M7              0.000        0.000        0.000
   view_figures: M8            469.322      469.322        0.000
   view_figures: M9            514.983      514.983        0.000

In run 10, whose ECO route left the strip above the rail free, ``net4919`` and ``net4913``
ran on M2 into the keep-out's south edge and dropped to M3 there, which made two router
shorts and left 0.5 µm² of M2 and 0.003 µm² of M3 in the keep-out (review row S10). The
strip's blockage during the ECO route removed both.

Supplies and static IR drop
===========================

The macro has one supply pair, ``VDD`` and ``VSS``, in a single voltage domain. The grid
has M1 and M2 rails, M5 to M7 straps that stop at the keep-out, and an M8 and M9 mesh over
the whole core. The M9 straps are the supply pins, 21 for each rail in the LEF of run 12.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Layer
     - Direction
     - Width
     - Pitch
   * - M8
     - East to west
     - 1.6 µm
     - 10.8 µm for each rail, the two rails alternating 5.4 µm apart
   * - M9
     - North to south
     - 1.6 µm
     - 10.8 µm for each rail, the two rails alternating 5.4 µm apart, running the full
       height of the core

For the static IR-drop analysis ``flow/power_sources.tcl`` assumes that you feed each rail
from bumps, 16 µm pads on a 43.2 µm lattice, which is four times the M9 pitch of one rail.
Every pad is centered on an M9 strap of its own rail, on every fourth strap of that rail
counted from the west. The rows of pads start 21.6 µm above the die's south edge for
``VDD`` and 43.2 µm above it for ``VSS``, and repeat every 43.2 µm. Under each pad the
current enters at points 2 µm apart on the strap's centerline. ``make power-sources``
writes the points into ``signoff/scd_power.toml`` from the placed database. On run 12's
placement it placed 24 pads with 168 feed points on ``VDD`` and 18 pads with 144 feed
points on ``VSS``.

The specification limits the static drop to 2% of the supply on each rail, measured from
the macro's M9 pins down to its cells. In a hierarchy the drops of the levels add, so the
2% is this macro's own share. Your grid and bumps above the M9 pins add their own drop,
which you budget on top of it. If you feed the macro more sparsely than the pattern above,
the measured figure no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Rail
     - Drop in run 12
     - Worst point
   * - ``VDD``
     - 1.67% (11.7 mV)
     - ``u_hash_unit.u_hash_bank[1]``, at (24.398, 87.744)
   * - ``VSS``
     - 1.61% (11.3 mV)
     - ``u_hash_unit.u_hash_bank[2]``, at (24.398, 65.664)

These come from sign-off's ``ir`` check on run 12's ECO database at 0.70 V, with 3.5 mW for each 256x128 SRAM, 1.5
mW for each 128x64 SRAM and the logic's power from the activity of the workload run. Both
are estimates, because the power rests on the SRAM models.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Port
     - Period
     - Waveform
     - Source
   * - ``core_clk``
     - 943 ps
     - Rising at 0, falling at 471.5 ps
     - The NPU's core clock
   * - ``reg_clk``
     - 1,886 ps
     - Rising at 0, falling at 943 ps
     - The same source divided by two

You derive ``reg_clk`` from the source of ``core_clk`` with a divide-by-two and deliver the
divided clock itself to the ``reg_clk`` port, because the macro contains no divider. The
two clocks are synchronous. Each rising edge of ``reg_clk`` comes with every second rising
edge of ``core_clk``, and the two must arrive with their rising edges aligned at the pins.
The paths between the clocks are timed as single cycles of 943 ps, as the specification
describes under Clocks. These paths are internal, so they do not appear in the Liberty
models and your timing cannot see them. No allowance for skew between the two clock pins
has been set aside.

Inside the macro the two trees share no path, and the SRAMs hang on leaves of the
``core_clk`` tree. The tree hook delays the ``reg_clk`` tree at its root by a chain of
``BUFx4_ASAP7_75t_R`` cells, so that the mean insertion delay of its sinks is within 47 ps
(5% of the core period) of the mean of the ``core_clk`` sinks at every corner. In run 12
the chain has 6 buffers (``Delayed reg_clk by 6 BUFx4_ASAP7_75t_R, worst tree difference
21.2 ps`` in the tree step's log), and the netlist of its views holds the same 6
(``reg_clk_root_delay*``).

The insertion delays below are the mean clock arrival at the registers from sign-off's
``clock_arrival`` figures, and the spread over the port registers from ``make
clock-skew``, both on the ECO database of run 12 (ps).

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 20 20 20

   * - Corner
     - ``core_clk`` mean
     - ``reg_clk`` mean
     - Difference of the means
     - ``core_clk`` port registers
     - ``reg_clk`` port registers
   * - SS
     - 411.6
     - 432.1
     - 20.5
     - 380.8 to 446.9
     - 420.3 to 441.3
   * - TT
     - 293.9
     - 297.7
     - 3.7
     - 268.7 to 325.3
     - 289.1 to 305.2
   * - FF
     - 227.4
     - 221.3
     - 6.2
     - 205.6 to 255.8
     - 214.3 to 227.9

The Liberty models carry the insertion delay of each clock pin as a minimum and maximum
clock-tree path, so that your tree builder can balance the macro against its neighbours.
From the views of run 12, for the rising edge (``make view-figures``, ps):

.. code-block:: text

   view_figures: ports            dir  arc              clock                           slow  typical     fast
   view_figures: core_clk         in   insertion, min                                  319.3    231.7    181.1
   view_figures: core_clk         in   insertion, max                                  410.8    302.0    240.5
   view_figures: reg_clk          in   insertion, min                                  377.9    263.2    197.0
   view_figures: reg_clk          in   insertion, max                                  429.5    301.3    227.5

In the shift mode both clocks run at 5 ns (200 MHz) with their rising edges together.

Port budgets
============

The neighbouring logic must meet the external delays below. The macro's own share of each
cycle is derived in the specification, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - Inputs of ``vox_*`` and ``wgt_*``, ``feat_ready``, ``coord_ready``
     - ``core_clk``
     - 425 ps
     -
   * - ``vox_ready``, ``wgt_tready``, outputs of ``feat_*`` and ``coord_*``
     - ``core_clk``
     -
     - 380 ps
   * - ``axil_*``
     - ``reg_clk``
     - 1,040 ps
     - 1,040 ps
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - 377 ps (40%)
     - 377 ps (40%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 754 ps (40%)
     - 754 ps (40%)
   * - Every port in the shift mode, ``scan_en`` included
     - Both at 5 ns
     - 2,000 ps (40%)
     - 2,000 ps (40%)
   * - ``core_rst_n``, ``reg_rst_n``
     - None
     - Asynchronous
     -

Every delay counts from the mean arrival of the clock at the macro's registers rather than
from the clock pin. The budgets therefore hold when you clock the neighbouring registers at
the same time as the macro's own, on average. Hold is checked with an external delay of 0 ps
on every port. Each input is timed from a ``BUFx2_ASAP7_75t_R`` driver and each output into
a 5 fF load, so a weaker driver or a larger load takes time from the budget.

Port timing of the models
-------------------------

``make view-figures`` takes the worst port of each group at each corner, over the rise and
fall tables, with the outputs loaded by 5 fF. The arcs are referred to the clock pin, so
they contain the clock insertion delay. A negative setup means that the data may arrive
after the clock edge at the pin. The large hold figures are met when your launching
registers are clocked no earlier than the macro's mean arrival, which the budgets above
assume. From the views of run 12 (ps):

.. code-block:: text

   view_figures: ports            dir  arc              clock    port at slow           slow  typical     fast
   view_figures: vox_*            in   setup            core_clk vox_data[38]         -140.7   -127.4   -112.3
   view_figures: vox_*            in   hold             core_clk vox_data[131]         301.2    217.4    171.3
   view_figures: wgt_*            in   setup            core_clk wgt_tdata[102]       -120.4   -115.7   -104.3
   view_figures: wgt_*            in   hold             core_clk wgt_tdata[77]         289.2    214.1    171.5
   view_figures: feat_*,coord_*   in   setup            core_clk feat_ready             18.5     15.3     30.5
   view_figures: feat_*,coord_*   in   hold             core_clk coord_ready           271.2    207.7    169.2
   view_figures: vox_*,wgt_*      out  clock-to-output  core_clk vox_ready             726.7    508.0    382.8
   view_figures: feat_*           out  clock-to-output  core_clk feat_data[110]        764.9    523.5    384.1
   view_figures: coord_*          out  clock-to-output  core_clk coord_data[33]        625.7    434.6    326.5
   view_figures: axil_*           in   setup            reg_clk  axil_awaddr[10]      -244.7   -173.4   -129.2
   view_figures: axil_*           in   hold             reg_clk  axil_wdata[3]         324.6    226.0    171.1
   view_figures: axil_*           out  clock-to-output  reg_clk  axil_wready           800.5    557.8    418.9

The named port is the worst of its group at SS, and the other corners give the worst of the
group at that corner. The ready inputs of the output streams (``feat_ready``,
``coord_ready``) have the tightest setup, because each drives the load enable of its output
register. Each output has one clock-to-output arc in each model, with no separate early
arc. The 5 fF load lies below the first index of some output tables, where the figure is
extrapolated from the first two points.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each needs no timing
relation to the clocks, and each must stay low for its minimum length, counted in cycles of
its own clock. The lengths are derived in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 16 28 36

   * - Reset
     - Clock
     - Minimum low time
     - At the functional clock
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles
     - 7.54 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles
     - 7.54 ns

One pulse of 8 ``core_clk`` cycles on both pins meets both minimums. Observe these rules:

* Both clocks must run while a reset is low, because each reset passes a two-flop
  synchronizer and every flop takes its reset value on a clock edge.
* Hold ``scan_en`` low for the whole reset. With ``scan_en`` high the flops shift instead of
  taking their reset values.
* When you reset both domains, ``core_rst_n`` must fall no later than ``reg_rst_n``.
* Assert ``reg_rst_n`` alone only while the register fabric is idle or in reset, because an
  AXI4-Lite response that is outstanding at the reset is dropped.
* After scan shift, apply both resets before any functional traffic.

What each reset clears and when the ports accept transfers again is given in the interface
description, section Resets at the ports.

Scan
====

Scan is full, and every flop is an ``SDFH`` or ``SDFL`` scan flop. ``scan_en`` high selects
the scan input of every flop, and the clock gates of the MAC lanes and the drain are
enabled by it too, so every gated flop shifts. In functional operation ``scan_en`` must be
0. Sign-off times ``scan_en`` in the shift mode alone, with 2,000 ps of the 5 ns period
each way, to every ``SE`` pin and clock-gate test enable. Change it only while both clocks
run at the shift period, both for its fall before a capture edge and for its rise before the
next shift. The chains are stitched after the first global placement and stitched again along the
clock tree once it is built.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - The ``core_clk`` flops in clock-tree order, cut into seven chains of equal count
   * - 7
     - ``reg_clk``
     - Every ``reg_clk`` flop

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes the two clocks.
After the tree is built, the flops of each clock are listed tree by tree (the drain's gated
tree, the free tree, the MAC array's gated tree), and within a tree leaf by leaf, nearest
flop first, so that consecutive flops share a clock leaf and the shift path needs no hold
buffer. The first stage of each reset synchronizer stays just ahead of its second stage, so
that no chain ends on it. The order depends on placement and the tree and is written to no
separate file, so you trace it through the ``SI`` connections in ``scd.v``. ``make
check-floorplan`` traces every chain and reports its length and clock.

The kit's scan flops have only a ``QN`` output, and each flop takes its scan input from the
``QN`` of the flop before it. A bit is therefore inverted at every stage:

* The flop at position *k* of a chain, counted from 1 at ``scan_in``, holds a shifted bit
  unchanged when *k* is odd and inverted when *k* is even.
* A bit reaches ``scan_out`` inverted when the chain has an odd number of flops.
* Whether a flop holds its register's value or the inverse depends on how synthesis mapped
  that register, so you build patterns from the final netlist, never from the RTL.

A flush test shifts a known sequence through each chain and expects it back after as many
cycles as the chain has flops, inverted for an odd length.

Threshold voltages and leakage
==============================

RVT is the primary threshold voltage, and repair may use LVT and SLVT. ``make targets``
reports the Vt mix of the logic cells (filler, tap and decap cells left out) and the TT
leakage of the database that the views are written from. The specification's limits apply
to the recovered database.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - Closed, run 12 (ECO database)
     - Recovered, run 12
   * - RVT share of the logic cells
     - At least 30%
     - 94.65%
     - 99.64%
   * - LVT share
     -
     - 4.94%
     - 0.28%
   * - SLVT share
     - At most 35%
     - 0.40%
     - 0.08%
   * - Logic cells
     -
     - 61,249
     - 61,249
   * - TT leakage
     -
     - 1,302.1 µW
     - 1,296.7 µW
   * - Of which standard cells
     -
     - 13.1 µW
     - 7.7 µW
   * - Of which SRAMs, from their Liberty
     -
     - 1,289.0 µW
     - 1,289.0 µW

Both columns are ``make targets-recovered`` on run 12's databases. The recovered one is
``make recover`` on the ECO database, which swapped 2,906 LVT and 151 SLVT cells to RVT and
50 SLVT cells to LVT (``recover:`` lines of its log). It gained 5.4 µW, 41.2% of the cells'
leakage and 0.41% of the total. The recovery's own extraction read setup +4.65 ps at SS and
hold +9.94 ps at FF on the recovered database, against +4.64 ps and +9.75 ps on the ECO
database. The cells left LVT or SLVT sit mostly on the drain's scale paths, the accumulator
and the pair queue, where the setup slack at SS is under 30 ps. The SRAM part of the leakage is
the figure of the kit's typical-only SRAM Liberty, so the total is an estimate.

SRAM models and estimates
=========================

The kit's SRAM Liberty is typical-only. The flow uses the same typical file at the slow
and the fast corner, with a 10% derate on the SRAMs, and the three Liberty models of the
macro are built the same way. Every figure that rests on the SRAM models is therefore an
estimate: timing on paths into and out of the SRAMs at every corner, the power (77.47 mW at
TT in sign-off of run 12's ECO database, 57.06 mW of it in the SRAMs), the IR drop and the
leakage. The port arcs start or end at flops and pass through no SRAM, so the figures of the
Liberty models above do not rest on the SRAM arcs.

What is measured
================

Both databases of run 12 give SIGNOFF PASS. The table gives sign-off's figures of the ECO
database (``build/signoff/full``) and, where they differ, those of the recovered database
(``build/signoff/recovered``), together with the project's checks of the same invocation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Setup at SS, 5% OCV
     - Met, +4.6 ps in the functional mode and +2,508 ps in the shift mode. Recovered:
       +4.6 ps and +2,490 ps
   * - Setup at TT and FF
     - Met, +142.8 and +202.7 ps. Recovered: +143.0 and +200.6 ps
   * - Hold at SS, TT and FF
     - Met, +14.2, +12.8 and +9.7 ps. Recovered: +23.9, +15.5 and +9.9 ps
   * - Difference of the tree means
     - Within 47 ps at every corner, 20.5 ps at worst at SS (``make clock-skew``)
   * - Port registers from their clock's mean
     - ``core_clk`` 35.3, 31.3 and 28.4 ps at SS, TT and FF against 47.15 ps, and ``reg_clk``
       within 11.8 ps against 94.3 ps: met (sign-off and ``make clock-skew``)
   * - Clock pin slew
     - 56.6 ps at worst at TT against 60 ps: met
   * - Slew, capacitance and fanout of the data nets
     - No pin over its limit at any corner in either mode; the worst slew is 302.4 ps against
       320 ps and the worst load 17.5 fF against 23.04 fF
   * - Static IR drop
     - 1.67% on ``VDD`` and 1.61% on ``VSS``, an estimate
   * - Power at TT on the workload
     - 77.47 mW, an estimate, with every pin annotated. Recovered: 77.39 mW
   * - Gate-level tests
     - 24 of 24 pass on the synthesized and the final netlist
   * - Equivalence
     - Passed, 6 of 6 items: ports, outputs, the next state, clock and reset of all 8,541
       registers, and the SRAM inputs
   * - Routing, DRC, LVS
     - No router violation, no open and no short; the kit's deck ran 258 rules with no
       judged violation; LVS passed
   * - Scan shift through every chain
     - Passed, eight chains (``make scan-shift`` on the ECO netlist)
   * - Vt mix and TT leakage
     - Both databases as above (``make targets-recovered``)
   * - Hand-off views
     - Written from the recovered database (``make views``), and read by ``make
       view-figures``, which passed

The following were not measured. Sign-off's ``antenna`` check ran and reported that the kit
has no antenna rules, so no antenna figure exists. The Liberty models were not checked against the layout by timing a wrapper
of the macro at chip level, and no skew between the two clock pins has been budgeted.
