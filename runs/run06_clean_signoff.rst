=====================================================
Run 6: make signoff from a clean checkout, with ECO
=====================================================

Run 6 is the first ``make signoff`` on a fresh clone of the repository, from synthesis to
the sign-off command and the project's checks, with the ECO stage on the routed database.
It carries what run 5 called for: two M4 tracks between the hash banks, a repair of the
port buffers' nets after they move to their pins, clocks routed from M5 from the
floorplan on, and M8 and M9 straps at half the pitch against the IR drop at the hash
column.

.. image:: run06_layout.png
   :width: 600

How it ran
==========

The clone was taken at commit ``cb12e8b`` and ``make signoff`` started at 05:41 on eight
threads. It built synthesis through the final report of the routed database in 2 h 12 min.
Meanwhile the ECO stage was tried on run 5's database, where it stopped twice:
``detailed_route`` no longer takes layer options (DRT-0509), and the router stopped with
DRT-1231 on an untouched scan-enable pin beside the hash column, after which a second
``detailed_route`` in the same session had lost every wire and routed the whole design
again. The ECO stage was therefore split (commits ``75684a7`` and ``aee10cf``): repair and
global routing in ``flow/eco.tcl``, then detailed routing in a session of its own,
``flow/eco_route.tcl``, which the make rule starts again from the saved database with the
stuck pins' nets routed from scratch. On run 5's database the second attempt routed past
that pin.

These commits change only the ECO stage, its make rule and the documents, so the stages
built before them are those that the later commits build. Make had read its rules at the
start, so the first invocation was stopped as it entered the ECO stage, and ``make
signoff`` was started again in the same checkout at commit ``aee10cf``; it found every
flow stage up to date and ran the ECO stage, the views, the bump feed points, the
sign-off command and the project's checks. It ended at 09:15 with exit status 2 because
checks failed, as listed below (SIGNOFF FAIL, with run 5's pending list). The sign-off figures come from that run's
``build/signoff/full``.

Placement and clock tree
========================

``make synth`` gave 55,502 cells, all RVT, 6,820.5 um2 without the macros. The run 4 and
5 netlist had been synthesized outside ``make synth`` with LVT and SLVT cells allowed
(12,180 SLVT and 1,251 LVT cells), so this netlist differs from theirs and sizes a
slightly larger core: 224.964 x 149.850 um in a 229.028 x 154.019 um die, against the
224.802 x 149.580 um stated at the freeze. ``doc/spec.rst`` and the README now give the
make-built outline.

``flow/io_buffers.tcl`` moved 591 port buffers to their pins, the farthest by 145.1 um, and
its repair then resized 11 cells and inserted 35 buffers on 21 nets with slew misses. The
tree step delayed ``reg_clk`` by eight BUFx4 (worst tree difference 21.5 ps on placement
parasitics) and inserted 4,655 hold buffers.

Routing
=======

Global routing used 17.45% of the resources with no overflow. On its parasitics setup
missed by 186.5 ps (TNS -3,762 ps), against -99.9 ps in run 5; the worst paths run from
``u_drain.u_lane[1].biased_scale`` through a NOR2x1 that drives 22 fF at a 352 ps slew,
which the flow leaves to the ECO stage.

Detailed routing took 74 minutes and 22.3 GB. It went from 16,101 violations after its
first iteration to one, which it kept to its 64th:

.. code-block:: text

   violation type: Short
       srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net615
       bbox = (210.3480, 114.7500) - (210.3660, 114.8090) on Layer M3

``net615`` runs from mid-die to an output buffer on the east edge just below the keep-out,
and one M3 segment ends 59 nm inside the keep-out's routing blockage. The hash banks had no
violation.

The routed database before its ECO stage, in the flow's final report: setup -210.1 ps at
the slow corner (TNS -1,615.6 ps), hold TNS -119.8 ps.

ECO stage
=========

``flow/eco.tcl`` loaded the routed database with its extraction at both corners and the
constraints read again on the extracted tree:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair
     - setup -210.1 ps (TNS -1,651.3 ps), hold -6.4 ps
   * - ``repair_design``
     - 39 slew violations: 18 cells resized, 16 buffers on 39 nets
   * - ``repair_timing -setup``
     - 61 endpoints: 32 cells resized (26 to a faster Vt, 6 up), setup +2.1 ps on its estimate
   * - ``repair_timing -hold``
     - 303 endpoints: 285 hold buffers, hold +10.0 ps on its estimate
   * - Legalization and wires taken off
     - 374 cells new, resized or moved; 749 nets, ``net615`` among them, routed again

``flow/eco_route.tcl`` routed them on its first attempt in 36 minutes (21.4 GB): 1,621
violations after the first iteration, none after the 18th. The final report of the
``eco`` variant gives setup +5.4 ps at the slow corner with no negative TNS, and hold
-11.2 ps at the fast corner on two SRAM data inputs (TNS -16.9 ps).

Sign-off
========

``signoff run signoff/scd.toml`` on the ``eco`` database, every check in one run:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - design, bench (pair_cycles 8.000), coverage (100% of lines and branches), mutants
       (29 of 30 and 19 of 20), gatesim, size, equiv, rtl, structure, crossings, placement,
       macros, grid, power (77.6 mW), drc (0 judged violations), lvs, corners, parasitics,
       sdc, constrained, exceptions, goals
   * - Fail
     - slack (hold), clocks (port skew, clock slew), electrical (slew), and the pending rows
       of run 5 under which nothing fails any more: setup, output setup, routing rules and
       IR drop; record (the figures moved from run 5's)
   * - Not applicable
     - lock (the clone has no lock folder beside it; ``signoff lock`` in the working
       checkout passed), frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   fail hold/func/FF: -0.011237 ns (at least 0), u_accumulator.row[15][19]$_DFFE_PP_/QN to u_accumulator.u_psum[3].u_sram.u_macro/wd_in[115]; 2 of 18088 endpoints miss, by 0.01685 ns in all
   fail port_skew/func/SS/core_clk: 0.05541 ns (at most 0.04715), u_drain.feat_data[20]$_DFFE_PP_/CLK at 0.4775, mean 0.4221; 57 of 508 port registers over
   fail slew/func/TT: 92.687 ps (at most 60), u_mac_array.issue_feature[127]$_DFFE_PP_/CLK; 1 of 8541 pins over
   fail slew/func/SS: 16 pins over; worst u_drain.slot_bytes[0][68]$_DFFE_PP_/D 0.356 ns (at most 0.32), _78658_/B 0.3492 ns (at most 0.32)

Figures of the run: setup +5.44 ps at SS in both modes, hold -11.2 ps at FF, +20.9 at SS
and +14.2 at TT; static IR drop 1.68% (11.7 mV) with the bumps of
``signoff/scd_power.toml``, against 2.32% and 2.37% in run 5; 62,618 placed cells,
8,415.6 um2 of cells, 54.65% of the core with the macros; 386,773 um of wire and 601,608
vias; no router violation. DRC ran on 74 of the die's 368 windows and left 48,673 markers
in 16 rules that stock blocks also break unjudged.

The project's checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` on the ECO netlist
     - Pass: eight chains, both patterns, no failing chain
   * - ``make reset-xcheck``
     - Pass on the RTL and the synthesized netlist: 5,731 samples of 13 control outputs,
       none unknown
   * - ``make targets``
     - Pass: RVT 94.87%, LVT 4.93%, SLVT 0.20% of 62,618 logic cells; TT leakage
       1,300.7 uW (11.7 uW cells, 1,289.0 uW SRAM Liberty figures); 54.65% of the core
   * - ``make clock-skew``
     - Fail: tree means within 28.3 ps at every corner; ``core_clk`` port registers 55.4 ps
       from their mean at SS (limit 47.2), 44.6 at TT and 37.8 at FF

What the misses come from
=========================

- Port skew: the late port registers are the drain's ``feat_data`` and ``out_row``
  registers, 470 to 477 ps at SS against a 421 ps mean, all on the drain's gated tree. Its
  clock gate hangs on ``clkbuf_1_1__f_core_clk``, a level-1 buffer whose only load is that
  gate, so the whole gated tree comes one buffer later than the free one. With run 5's
  clocks, routed from M4, the drain's registers were up to 126.7 ps late; routed from M5,
  55.4.
- Clock slew: the tree builder hung ``u_mac_array.issue_feature[127]`` directly on a
  level-5 net of the mac array's gated tree, 98 um from its driver; it is so in the routed
  database before the ECO stage too.
- Hold and data slew: the ECO stage repaired both to their margins on an estimate in which
  the nets that it changes have no wires yet. Two SRAM data inputs and 16 pins missed once
  those nets were routed and extracted. A second repair on the re-extracted database has
  not run.

With ``signoff/pending`` brought up to run 6 (commit ``946ffb2``), ``signoff run
signoff/scd.toml --record`` ran again on the same database in the same checkout, out folder
``build/signoff/record``, and wrote ``runs/signoff.csv``. It gave the same figures and
SIGNOFF OPEN: 24 checks pass, and slack, clocks and electrical fail only on their pending
rows. Every miss is listed in ``signoff/pending``.
