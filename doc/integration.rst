==============================
Concarneau-SCD integration
==============================

Concarneau-SCD is delivered as one flat ASAP7 macro, ``scd``, which contains ten SRAMs and
about 52,000 cells. Its data path runs on ``core_clk`` at 1.06 GHz and its AXI4-Lite
register slave on ``reg_clk`` at 530 MHz. The behaviour at the ports and registers is
described in *Concarneau-SCD interface*, and the clocking, resets, floorplan and power grid
in *Concarneau-SCD specification*. The macro has so far been built through detailed
placement only, so several figures below are marked as not yet measured.

Hand-off views
==============

``make eco`` runs the flow from synthesis through routing, the final report and the repair
of the routed database. ``make views`` then writes the views into ``build/views``. It has no
prerequisites of its own, so you run it after ``make eco``. It reads the repaired database
by default, and ``VIEW_SOURCE`` can name another results folder of the flow, such as that of
the base variant.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File in ``build/views``
     - Contents
   * - GDS
     - ``scd.gds``
     - Layout of the repaired database
   * - LEF
     - ``scd.lef``
     - Abstract with the pins and obstructions
   * - Liberty
     - ``scd_slow.lib``, ``scd_typical.lib``, ``scd_fast.lib``
     - Timing models at SS, TT and FF in functional mode
   * - Netlist
     - ``scd.v``
     - Final Verilog netlist with the stitched scan chains
   * - SPEF
     - ``scd_slow.spef``, ``scd_typical.spef``, ``scd_fast.spef``
     - Parasitics of the routed layout
   * - SDC
     - ``func.sdc``, ``scd.sdc``
     - Functional constraints, where ``func.sdc`` reads ``scd.sdc``

The three SPEF files are copies of one extraction, because the ASAP7 kit has a single RC
set. The Liberty models are written with ``func.sdc``, so ``scan_en`` is held at 0 and the
shift mode is not modelled. Its constraints stay in ``constraints/shift.sdc``. The models
are written with the clock trees propagated and without the port driving cells, so your
own drivers are timed against them.

``scd.sdc`` sources the installed sign-off tool's ``sdc.tcl``, which counts the port delays
from the mean clock arrival, so you read the constraints in a session where that tool is
installed.

The following are not produced yet:

* None of the views above has been written, because the flow has not reached routing.
* No target reports the Vt mix and the TT leakage of the closed and the recovered
  databases.
* The leakage recovery stage has no target yet, so there is no recovered database to take
  views from.

Outline and pins
================

The figures in this section come from run 1 (*Run 1: first synthesis and placement*), the
only run recorded so far. The outline is fixed at RTL freeze and follows the synthesized
cell area until then, so treat the figures as provisional. Coordinates are in µm from the
die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Run 1
   * - Die
     - 225.787 x 151.858 µm
   * - Core
     - 221.724 x 147.690 µm, from (2.052, 2.160)
   * - Utilization
     - 52.09%
   * - Keep-out
     - (179.442, 113.130) to (223.776, 149.850), 44.334 x 36.720 µm
   * - Routing obstruction of the keep-out
     - From (179.442, 113.130) to the die's north-east corner on M1 to M7, with M1 and M2
       starting half a row higher

Pins are placed by edge. The pin script gives each group its stretch of the edge and the
placer orders the pins within it, so you take the exact positions from the LEF. The spans
below follow from the pin script and the macro positions of run 1.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 8 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span in run 1
   * - West
     - ``vox_*``, ``wgt_*``
     - 294
     - M4
     - Between the partial-sum pairs with 2 µm clearance, y from 20.88 to 131.11 µm
   * - East
     - ``feat_*``, ``coord_*``
     - 181
     - M4
     - From the die's south edge to 2 µm below the keep-out, y up to 111.13 µm
   * - South
     - ``axil_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_*``
     - 127
     - M5
     - From 2 µm east of the south partial-sum pair to the die's east edge, x from 172.08
       to 225.79 µm
   * - North
     - None
     - 0
     -
     -

Signal routing inside the macro uses M2 to M7, and M8 and M9 carry only the supply mesh.

Keep-out
========

The north-east corner of the core, a fifth of the width by a quarter of the height, is
reserved for the NPU's thermal and process monitor, which the chip places beside its
hottest logic. The macro keeps the corner clear. It has a hard placement blockage there,
routing obstructions on M1 to M7 up to the die edge, and no supply shape below M8, which
the flow checks after building the grid. Only the macro's own M8 and M9 mesh crosses it.

The chip may run M8 and M9 power straps across the keep-out. It must place no cells there
other than the monitor, and it must route no signal across it on M1 to M7.

Note that the LEF written by ``make views`` obstructs every occupied layer over the whole
core (``write_abstract_lef -bloat_occupied_layers``), and that obstruction covers the
keep-out too. The abstract therefore does not show the keep-out as free, and a placer that
reads it will not put the monitor there.

Supplies
========

The macro has one supply pair, ``VDD`` and ``VSS``, in a single voltage domain. The grid
is described in the specification, section Power grid. Its top two layers form a mesh, and
the M9 straps are the macro's supply pins, so you connect the chip's grid to them from
above.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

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
     - 10.8 µm for each rail, the two rails alternating 5.4 µm apart

The M9 straps run the full height of the core, the keep-out included.

For the static IR-drop analysis, ``flow/power_sources.tcl`` assumes that the chip feeds
each rail from bumps, 16 µm pads on a 43.2 µm lattice, which is four times the M9 pitch of
one rail. Every pad is centered on an M9 strap of its own rail, on every fourth strap of that
rail counted from the west. The rows of pads start 21.6 µm above the die's south edge for
``VDD`` and 43.2 µm above it for ``VSS``, and repeat every 43.2 µm. Under each pad the
current enters at points 2 µm apart on the strap's centerline, eight for each pad. If the
chip feeds the macro more sparsely than this, the 2% limit of this level no longer holds.

The script computes the feed points from the placed database, and ``make power-sources``
writes them into ``signoff/scd_power.toml``, which the sign-off configuration includes;
``make signoff`` writes that file again before it signs off, so that the points follow the
straps of the database that is judged.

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
divided clock itself to the ``reg_clk`` port, because the macro contains no divider. Each
rising edge of ``reg_clk`` comes with every second rising edge of ``core_clk``, and the two
must arrive with their rising edges aligned at the pins. The paths between the clocks are
timed as single cycles of 943 ps with the edges aligned at the pins, as the specification
describes under Clocks. These paths are internal, so they do not appear in the Liberty
models and the chip's own timing cannot see them. No allowance for skew between the two
clock pins has been set aside yet.

Inside the macro the two trees share no path. The ``reg_clk`` tree is delayed at its root
by a chain of ``BUFx4_ASAP7_75t_R`` cells, so that the mean insertion delay of its sinks is
within 47 ps (5% of the core period) of the mean of the ``core_clk`` sinks at every corner.
The SRAMs hang on leaves of the ``core_clk`` tree. ``make clock-skew`` checks the balance
and the port registers on the routed database. No tree has been built yet, so neither has been
measured.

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
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - 377 ps (40%)
     - 377 ps (40%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 754 ps (40%)
     - 754 ps (40%)
   * - Every port in the shift mode
     - Both at 5 ns
     - 2,000 ps (40%)
     - 2,000 ps (40%)
   * - ``core_rst_n``, ``reg_rst_n``
     - None
     - Asynchronous
     -

Every delay counts from the mean arrival of the clock at the macro's registers rather than
from the clock pin. The budgets therefore hold when the chip clocks the neighbouring
registers at the same time as the macro's own, on average. Hold is checked with an external
delay of 0 ps on every port. Each input is timed from a ``BUFx2_ASAP7_75t_R`` driver and
each output into a 5 fF load, so a weaker driver or a larger load takes time from the
budget.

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
0. The chains are stitched after the first global placement and stitched again along the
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

Static IR drop
==============

The specification limits the static drop to 2% of the supply on each rail, measured from
the macro's M9 pins down to its cells. That is the whole share of this level. The chip's
grid and bumps above the M9 pins add their own drop, which the chip has to budget
separately. The analysis uses 3.5 mW for each 256x128 SRAM, 1.5 mW for each 128x64 SRAM and
the logic power from the activity of the workload run. The drop has not been measured yet.

SRAM models and estimates
=========================

The kit's SRAM Liberty is typical-only. The flow uses the same typical file at the slow
and the fast corner, with a 10% derate on the SRAMs, and the three Liberty models of the
macro are built the same way. Every figure that rests on the SRAM models is therefore an
estimate, which includes timing on paths into and out of the SRAMs at every corner, the
power and the IR drop. The port arcs themselves start or end at flops and pass through no
SRAM.

What is measured
================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Timing at placement
     - Run 1, with ideal clocks: -67.5 ps WNS and -4,376 ps TNS at SS, -5.0 ps hold before
       repair
   * - Clock trees, routed timing at SS and FF
     - Not run
   * - Tree balance and port registers
     - Not measured
   * - Static IR drop and power
     - Not measured
   * - Vt mix and TT leakage
     - Not measured
   * - DRC, LVS and antennas
     - Not run
   * - Scan shift through every chain
     - Not run
   * - Hand-off views
     - Not written
