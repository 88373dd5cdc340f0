======================================
Run 13: first run of the 1.2 GHz grade
======================================

Run 13 builds the 1.2 GHz grade (``SCD_GRADE=scd_fast``) stage by stage in the working
checkout, with the flow scripts of commit ``c628876`` and eight threads, into
``build/fast``. It decides whether the grade closes in the released floorplan with the Vt
plan of the specification's chapter on speed grades, before any RTL change.

Synthesis and the first placement
=================================

Synthesis maps to RVT with ABC given 833 ps, and wrote the same netlist as at 943 ps,
because the area script that the flow runs (``ABC_AREA = 1``) does not use the delay
target. The floorplan repair found nothing to do: its worst path is ``scan_en``, unbuffered
at that step (-36,458 ps), so the grade's netlist reaches placement all RVT as at 1.06 GHz.
The chains are stitched after the first global placement, and the databases of steps 3_1
and 3_2 have the same sha1 as run 12's (``03566b45``, ``629eb55d``). Timing-driven
placement (3_3) is the first step that differs, and detailed placement ended at
315,204 um of HPWL against run 12's 310,813 um.

The repair after the tree, on placement parasitics and without SLVT, took the 1,410
endpoints that missed to +0.1 ps in 301 resizes, 10 buffers and 2 clones, and then repaired
hold with 3,183 resizes (``4_1_cts.log``).

Repair on global routes
=======================

The global-route hook repaired in two setup passes, the first without SLVT, as the Vt plan
gives (``grt_repair:`` lines of ``5_1_grt.log``, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS
   * - Before repair
     - -163.7
     - -48,783.9
     - -1.7
   * - After slew and capacitance repair
     - -89.7
     - -31,420.3
     - -20.6
   * - After the setup pass without SLVT
     - -13.6
     - -30.6
     - -20.6
   * - After the setup pass with SLVT, and hold repair
     - -3.7
     - -7.0
     - +9.8

The global routes had no overflow on any layer. Global routing with its repair took 49 min
(2,958 s), against 63 min in run 12.

``scripts/path_groups.tcl`` on the global-route database, with the global routes'
estimate, found 27 endpoints within the 20 ps margin:

.. code-block:: text

   start -> end                                 endpoints   worst ps   total ps
   port feat_ready -> u_drain                         19        0.8      211.9
   u_csr -> u_drain                                    5        9.0       73.3
   u_accumulator -> u_accumulator                      1       13.9       13.9
   u_hash_unit -> u_pair_queue                         2       19.0       38.9

The ``feat_ready`` path is the input buffer, a NOR pair that forms the drain's stall, a
buffer tree to the 128 feature bits and the enable multiplexer in front of each scan flop,
11 cells and 329 ps at SS. Its capture flop hangs on the drain's gated tree, whose leaf
arrives 76 ps before the mean arrival that the input budget counts from, once the early
derate is applied.

Detailed routing
================

Detailed routing took 64 iterations and left four M3 shorts against the keep-out's
obstructions, on ``_05360_`` and ``net7748``, the pattern of review row S10 that the ECO
route clears. Its extraction read setup +8.0 ps at SS, 11.8 ps better than the global
routes' estimate, and hold -1.7 ps at FF.

ECO
===

One ECO round repaired hold on the detailed route's extraction with ``repair_design`` and
``repair_timing`` in 347 s, and its route cleared the four shorts with the keep-out's
rail-edge strip blocked (``6_0_eco_1_check.log``):

.. code-block:: text

   eco round 1 before repair: setup WNS 8.0 TNS 0.0 ps slow (typical 125.8, fast 185.8), hold WNS -1.7 ps fast (typical 7.1, slow 14.2) TNS -3.1 ps fast, 0 slew 0 cap 0 fanout violations, misses: hold fast
   eco round 1: route attempt 1 stopped at pins without access: u_mac_array.u_lane\[16\].u_mac_lane.saved_sum\[2\]$_DFF_P_/SE
   eco round 1: setup WNS 8.8 TNS 0.0 ps slow (typical 125.9, fast 185.8), hold WNS 7.2 ps fast (typical 17.1, slow 26.1) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route
   eco round 1: repair 347 s, route 2734 s in 2 attempts, check 239 s

The first route attempt stopped in pin access on a scan-enable pin (DRT-1231), and the make
rule routed that pin's net from scratch in the second, which took the route to 46 min
against run 12's 31. The round's own extraction met setup and hold at every corner, so the
stage ended after it.

Recovery and checks
===================

The recovery swapped 807 LVT and 6 SLVT cells to RVT and kept setup and hold on its own
extraction (``6_0_recover.log``). ``make targets-recovered`` beside release 1.0:

.. code-block:: text

   targets: figure                          release 1.0 closed   release 1.0 recovered         scd_fast closed      scd_fast recovered
   targets: Logic cells                                 61,249                  61,249                  62,010                  62,010
   targets: RVT (% of logic cells)                       94.65                   99.64                   97.76                   99.07
   targets: LVT (%)                                       4.94                    0.28                    2.23                    0.93
   targets: SLVT (%)                                      0.40                    0.08                    0.01                    0.00
   targets: Cell leakage at TT (uW)                     13.096                   7.699                   8.859                   7.727
   targets: SRAM leakage at TT (uW)                   1289.000                1289.000                1289.000                1289.000
   targets: Total leakage at TT (uW)                  1302.096                1296.698                1297.859                1296.727

The grade closed at 833 ps with fewer low-Vt cells than release 1.0 at 943 ps: 1,385 LVT
and 6 SLVT cells in the closed database. The repair after the clock tree, with SLVT left
out, resized 301 cells (Vt swaps to LVT among them) and added 10 buffers and 2 clones, and
the global-route passes then needed SLVT on 6 cells. The specification's Vt budget (SLVT at
most 35%) was far from used.

``make clock-skew`` on the ECO database:

.. code-block:: text

   clock_skew: slow          422.2      459.4      -37.2     41.7 pass
   clock_skew: slow     core_clk  508 port registers, insertion 390.6 to 449.0, skew 58.4, 31.6 from the mean (limit 41.7) pass
   clock_skew: slow     reg_clk   101 port registers, insertion 451.4 to 465.7, skew 14.3, 8.1 from the mean (limit 83.3) pass
   clock_skew: typical       298.4      316.8      -18.4     41.7 pass
   clock_skew: fast          227.8      235.6       -7.8     41.7 pass

The two trees' means differ by 37.2 ps at SS against the 41.7 ps limit, 4.5 ps to spare,
against 20.5 ps in run 12. The register tree arrives later than the core tree at every
corner. The cause is traced below, under Thin margins traced.

Sign-off
========

``signoff run`` on both databases, beside the recovery and the views, with the
configurations of ``c628876`` and ``--record``, which wrote the grade's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS scd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_fast_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - Setup at SS, TT, FF in ``func`` (ps)
     - +8.8, +125.6, +186.4
     - +5.2, +126.4, +186.4
   * - Setup at SS in ``shift`` (ps)
     - +2,557
     - +2,549
   * - Hold at SS, TT, FF (ps)
     - +28.0, +16.7, +7.2
     - +26.7, +17.5, +7.2
   * - ``core_clk`` port registers from the mean at SS (ps, limit 41.65)
     - 31.6
     - 31.6
   * - Clock pin slew at TT (ps, limit 60)
     - 58.5
     - 58.5
   * - Static IR drop, VDD / VSS
     - 1.89% / 1.82%
     - 1.89% / 1.82%
   * - Power at TT on the workload (mW)
     - 87.71 (64.48 SRAM)
     - 87.67
   * - Mutants caught, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The project's checks on the same databases all passed: ``make clock-skew`` (above),
``targets-recovered``, ``view-figures`` on the grade's views, ``reset-xcheck`` on the
RTL and the grade's synthesized netlist, ``scan-shift`` through the eight chains of the ECO
netlist, and the restitch guard (``scan-reorder-faults``). The stages and checks were run
one by one, not as one ``make signoff-fast``, so run 13 is not the grade's release run.

The clock pin slew is 1.5 ps inside its limit and the tree difference 4.5 ps inside its
own, so both are the first figures to watch in the release run.

Slack by stage
==============

``scripts/stage_slack.tcl`` times each stage's database in the ``func`` mode
(``constraints/func_fast.sdc``): placement parasitics with ideal clocks at placement,
placement parasitics with the tree's wires on M5 after the tree, the global routes'
estimate after global routing, and the extraction after detailed routing and ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - Placement (``3_place``)
     - -119.5
     - -39,890.9
     - -5.2
     - +40.4
   * - Clock tree (``4_cts``)
     - -16.2
     - -358.6
     - +6.5
     - +17.7
   * - Global routing (``5_1_grt``)
     - -3.8
     - -7.4
     - +5.7
     - +19.4
   * - Detailed routing (``6_final`` of the base variant)
     - +8.0
     - 0
     - -1.7
     - +14.2
   * - ECO (sign-off)
     - +8.8
     - 0
     - +7.2
     - +28.0
   * - Recovered (sign-off)
     - +5.2
     - 0
     - +7.2
     - +26.7

The 1.06 GHz grade with the same scripts
========================================

The grade's scripts change shared files: the constraints are split into ``timing.sdc`` and
a file for each grade, the flow reads them flattened, and the global-route hook has an
optional first setup pass. To show that the 1.06 GHz grade's database does not change, its
flow was run from synthesis through global routing in a folder of its own, with the scripts
of commit ``c628876`` and eight threads, beside run 13. Every stage's log equals run 12's
apart from paths and run times, and the DEF written from the databases after the clock tree
and after global routing is byte-identical to run 12's. The databases' sha1 is the same as
run 12's through detailed placement and differs from the clock tree on, in content that the
DEF does not carry. Detailed routing does not repeat exactly from run to run (runs 11 and
12), so the comparison stops at global routing.

Thin margins traced
===================

The grade's two closest figures, the difference of the tree means and the worst clock pin
slew, were traced on run 13's databases after the run, with the tree step repeated from
run 13's placement in a scratch folder to print its measurements after each command.

Difference of the tree means
----------------------------

The tree step chooses the length of the ``reg_clk`` root chain from the tree means that it
measures in its own session, on placement parasitics. In that session the ``core_clk``
port net, 30 µm from the port to the first root buffer, carries 6.6 fF of wire
capacitance. Loading the same database afresh, the placement estimate gives it 1.6 fF and
the routed extraction 3.7 fF. The estimate depends on the order of the commands: run after
the SDC is read, as in the flow's stage sessions, it gives 6.6 fF, and run before, as in
``scripts/clock_skew.tcl``, 1.6 fF. The port's driving cell (``BUFx2``) then passes a
100 ps edge to the first root buffer instead of 64 ps, and every ``core_clk`` arrival is
about 21 ps later at SS in the tree step's session than anywhere else:

.. list-table:: Tree means of run 13's ``4_1_cts.odb`` at SS (ps)
   :header-rows: 1

   * - Session
     - ``core_clk``
     - ``reg_clk``
     - Difference
   * - Tree step, after the chain of 7 buffers (``FLW-0604``)
     - 477.6
     - 490.2
     - -12.6
   * - Tree step, after repair and legalization
     - 477.6
     - 492.4
     - -14.7
   * - Fresh session (``make clock-skew`` on ``4_cts.odb``)
     - 456.7
     - 489.0
     - -32.2
   * - Global routes
     - 458.3
     - 494.5
     - -36.3
   * - Closed database, routed extraction
     - 422.2
     - 459.4
     - -37.2

The chain is therefore balanced against a ``core_clk`` tree that is 21 ps too late, and
``reg_clk`` ends about 20 ps late in every later view. Run 12 carries the same offset
(460.5 ps in the session against 441.4 ps afresh), and its chain of 6 buffers left -15.7 ps
after the tree and 20.5 ps at sign-off. Run 13's ``core_clk`` tree is 17 ps later than
run 12's in the session, so the chain took one 31 ps step more. The setup repair after
the tree does not take part. Holding the two buffers that the tree builder put on the
``core_clk`` root (``wire10069``, ``wire10070``, both ``BUFx6f_ASAP7_75t_L`` from the start)
left the session's figures unchanged.

Measuring the tree means in the tree step with the port nets estimated as a fresh session
does would remove the offset. By the figures above it would have chosen 6 buffers here,
for about -1 ps at SS and +16 ps at FF after the tree. That change has not been run.

Clock pin slew
--------------

The two worst clock pins, 58.5 ps at TT against the limit of 60, are on
``clknet_leaf_138_core_clk_regs``. The tree step hangs each SRAM's clock pin on the
nearest register leaf after the tree is built (``FLW-0603``), and this leaf took hash
bank 1's SRAM, whose clock pin is 25 fF. Its ``BUFx8`` then drives 34.2 fF: the SRAM, five
flops, 5.3 fF of wire and a 2.1 fF dummy load (``clkload98``) that the tree builder had
added to balance the leaf. The next worst pins, 54.7 ps and 51.7 ps, are on the leaves of
``u_psum[1]`` and ``u_psum[0]``. Only 2 of 8,543 clock pins are over 55 ps. Release 1.0
has the same cause: run 12's three worst pins (56.6, 56.2 and 55.7 ps) are on the leaves of
``u_psum[2]``, ``u_psum[1]`` and ``u_psum[0]``. Hanging each
SRAM on a leaf buffer of its own, or taking the dummy load off the leaf that takes an
SRAM, would relieve it and has not been run.
