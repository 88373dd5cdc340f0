==================================================
Runs 27 and 28: release 1.4 with the new hash unit
==================================================

Run 27 builds the 1.06 GHz grade and run 28 the 1.2 GHz grade, each on a clean clone of
``88f251b`` at seven threads (``NUM_CORES=7``), under ``env -i`` with an empty ``HOME``,
started side by side at 21:44 with ``make eco recover views power-sources`` (``SCD_GRADE=scd_fast``
for run 28). A folder beside each clone is linked to the specification's lock folder. A
watcher runs ``signoff run --record`` and then ``signoff run --release`` on each database
once its GDS is written, and the project's checks of ``make signoff-checks`` once the views
are written. Before the first sign-off run both clones were fast-forwarded to ``e22b7b3``,
whose later commits change the testbench, a formal fault case and documents only; the flow
reads none of them.

What the runs change
====================

``88f251b`` changes the hash unit alone. A missed key goes into the candidate bank whose
probe run met an invalid slot first, and into the emptier bank only when both runs have
the same length. The hash masks are those of ``scripts/hash_masks.py --seed 5``, which
models the same rule and trains on eight tiles filled toward 256 parents as well.

Tiles filled toward 256 parents grew probe runs of 20 to 34 slots under the old rule, which
sent every miss into the emptier bank whatever its run. A tile of eight poles (90 voxels,
248 parents, 281 pairs) took 2,405 cycles, 8.589 a pair, on the RTL of ``ea10275``. A
scratch model of the serial lookups and the six-entry pair queue reproduced it (8.586) and
compared the remedies on random scenes of nine kinds:

.. list-table:: Scratch rate model, tiles above 8.0 cycles a pair (worst figure)
   :header-rows: 1

   * - Hash unit
     - 248 to 254 parents
     - 252 to 256 parents
     - 254 to 256 parents
     - Pole tile
   * - Emptier bank, old masks (``ea10275``)
     - 26 of 1,728 (8.739)
     - not run
     - 39 of 2,700 (8.986)
     - 8.586, longest probe 28
   * - Shorter run, old masks
     - 1 of 8,100 (8.042)
     - 1 of 8,100 (8.027)
     - 3 of 8,100 (8.045)
     - 8.000, longest probe 14
   * - Shorter run, new masks (``88f251b``)
     - 0 of 8,100
     - 0 of 8,100
     - 0 of 8,100
     - 8.000, longest probe 9

The model is not committed; the testbench measures the same tiles on the RTL. On
``88f251b`` the pole tile takes 2,240 cycles for 281 pairs (8.000, longest probe 9), and
``test=workload`` prints ``FIGURE full_pair_cycles 8.000`` over it and nine random scenes
(21,944 cycles for 2,743 pair steps, longest probe 10). Seeds 1 to 31 of the workload run
(310 full tiles) gave none above 8.0. On the RTL of ``ea10275`` the pole tile failed on
every seed, and four random tiles of seeds 1 to 11 failed too (8.012 to 8.798).

Stages
======

.. list-table:: Slack of runs 27 and 28, ``func`` mode (ps), from the flow's logs
   :header-rows: 1

   * - Stage
     - Run 27, 1.06 GHz, setup at SS / hold
     - Run 28, 1.2 GHz, setup at SS / hold
   * - Global routes, before their repair
     - -38.9
     - -298.0
   * - Global routes, after the input leaf delays
     - -38.9
     - -176.1
   * - Global routes, after the setup repair without SLVT
     - (not a step at 1.06 GHz)
     - -61.5
   * - Global routes, end of the stage
     - +12.4 / +9.5
     - -71.7 / +10.0
   * - Detailed route, extracted (ECO round 1 before repair)
     - +24.8 / -1.2 at FF, 5 slew misses
     - -57.4 / -3.1 at FF
   * - ECO round 1 after repair, on the changed nets
     - +24.8 / +10.1
     - -5.8 / +10.1 (second attempt, see below)

Neither global route overflowed. The detailed routes took seven iterations each and ended
with 0 violations (run 27: 15,378, 1,563, 887, 23, 2, 2, 0; run 28: 15,134, 1,559, 854,
16, 1, 1, 0), side by side at up to 23.6 GB each.

Run 28's placement left the drain's output control far from its pins. Before any repair on
the global routes the worst path was inside the drain (-298.0 ps into
``u_drain.u_lane[1].biased[25]``, against -159.8 ps in run 26), and after the repairs it was
``feat_ready`` into the drain's output register ``u_drain.feat_data``: the input buffer at
the east edge (x 225.9 um) drives a wire to x 133.4 um, where ``feat_ready`` meets the
drain's row state, and the load enable returns to 136 flops spread from x 104 to 225.6 um
(``make stage-slack`` on ``5_1_grt.odb`` with the global routes: -74.0 ps, 399 ps of the
325 ps that the 376 ps input budget leaves).

ECO, recovery and views
=======================

At 1.06 GHz the first extraction left a hold miss at the fast corner (-1.2 ps) and five
slew misses, and one round cleared them:

.. code-block:: text

   run 27: eco round 1: setup WNS 23.9 TNS 0.0 ps slow (typical 158.7, fast 223.7), hold WNS 7.0 ps fast (typical 16.6, slow 25.2) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   run 27: eco round 1: repair 278 s, route 1835 s in 1 attempts, check 204 s

Run 28's first invocation stopped in its first ECO round, in ``repair_timing -setup`` on
the extraction of the detailed route (-57.4 ps at SS):

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _053418_/Y
   Signal 11 received
   ...
   15# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
   16# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float) in /usr/local/bin/openroad.bin

The same round's repair with ``-skip_buffer_removal``, run by hand on the routed database
with four threads, ended at -5.8 ps on the estimate of the changed nets (TNS -19.6 ps) and
+10.1 ps of hold. ``c467cef`` makes that the 1.2 GHz grade's ECO repair
(``SCD_ECO_SKIP_BUFFER_REMOVAL`` in ``mk/grade.mk``); the 1.06 GHz grade's commands are
unchanged, so run 27's database is that of the committed flow. Run 28's clone was
fast-forwarded to ``c467cef`` and ``make eco recover views power-sources`` run again at
seven threads, which restarted at the ECO stage (the stages before it were up to date).
Its round came out clean after the route:

.. code-block:: text

   run 28: eco round 1 after repair, on the estimate of the changed nets: setup WNS -5.8 TNS -19.6 ps slow (typical 97.7, fast 145.1), hold WNS 10.1 ps fast (typical 16.6, slow 23.0) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, misses: setup slow
   run 28: eco round 1: setup WNS 10.4 TNS 0.0 ps slow (typical 120.5, fast 167.4), hold WNS 9.1 ps fast (typical 17.3, slow 23.9) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   run 28: eco round 1: repair 326 s, route 2127 s in 1 attempts, check 232 s

The recovery swapped 3,142 LVT and 133 SLVT cells to RVT at 1.06 GHz (19 SLVT cells to
LVT), cell leakage at TT 12.671 to 7.890 uW, and 1,086 LVT and 21 SLVT cells to RVT at
1.2 GHz, 11.814 to 10.297 uW. Both runs wrote the views of the recovered database.

Sign-off
========

Both clones were fast-forwarded to ``e22b7b3`` before the first sign-off run; run 28's
clone was at ``c467cef`` from its second ECO stage on. A watcher ran ``signoff run
--record`` on each database once its GDS was written, then ``signoff run --release`` on
the same database, at four jobs each, and the project's checks of ``make signoff-checks``
(less its two sign-off runs) once the views were written.

.. list-table:: Verdicts
   :header-rows: 1

   * - Database
     - ``signoff run --record``
     - ``signoff run --release``
   * - 1.06 GHz closed (``signoff/scd.toml``)
     - **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - 1.06 GHz recovered (``signoff/scd_recovered.toml``)
     - **SIGNOFF PASS**: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - **SIGNOFF PASS**: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - 1.2 GHz closed (``signoff/scd_fast.toml``)
     - **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - 1.2 GHz recovered (``signoff/scd_fast_recovered.toml``)
     - **SIGNOFF PASS**: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - **SIGNOFF PASS**: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--record`` runs wrote each configuration's rows of ``runs/signoff.csv``, which the
``--release`` runs compared within 2%. The notes are those of release 1.3: the SRAM paths
are estimates on typical-only views, the netlist comparison holds ``scan_en`` at 0, and
the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins.

.. list-table:: Sign-off figures of the ``--record`` runs
   :header-rows: 1

   * - Figure (``--record`` run)
     - 1.06 GHz closed
     - 1.06 GHz recovered
     - 1.2 GHz closed
     - 1.2 GHz recovered
   * - Setup at SS / TT / FF, func (ps)
     - +23.9/+157.4/+223.6
     - +5.2/+158.1/+223.2
     - +10.4/+121.3/+167.2
     - +5.7/+119.0/+168.2
   * - Setup at SS, shift (ps)
     - +2158.9
     - +2056.2
     - +2125.4
     - +2124.8
   * - Hold at SS / TT / FF (ps)
     - +25.3/+16.6/+7.0
     - +33.9/+20.1/+7.0
     - +23.9/+17.3/+9.2
     - +24.0/+17.4/+9.5
   * - IR drop VDD / VSS (%)
     - 1.67 / 1.60
     - 1.67 / 1.60
     - 1.88 / 1.81
     - 1.88 / 1.81
   * - Worst ``core_clk`` port register at SS / TT / FF (ps)
     - 41.6/31.4/25.3
     - 41.3/31.2/25.0
     - 34.1/26.8/22.5
     - 34.0/26.7/22.4
   * - Worst ``reg_clk`` port register at SS (ps)
     - 13.9
     - 13.9
     - 10.7
     - 10.8
   * - Clock pin slew at TT (ps)
     - 21.2
     - 21.2
     - 29.6
     - 29.6
   * - Cell area (um2)
     - 8,715.6
     - 8,715.6
     - 8,860.8
     - 8,860.8
   * - Placed cells
     - 64,335
     - 64,335
     - 65,542
     - 65,542
   * - Power at TT on the workload (mW), SRAM share
     - 80.85, 57.03
     - 80.76, 57.03
     - 91.67, 64.46
     - 91.61, 64.46
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Gate-level runs passing, equivalence
     - 24 of 24, 8967 of 8967 registers equal
     - 24 of 24, 8967 of 8967 registers equal
     - 24 of 24, 8967 of 8967 registers equal
     - 24 of 24, 8967 of 8967 registers equal
   * - LVS, electrical
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

The project's checks passed in both clones: scan shift through all eight chains on the
closed netlist, ``make scan-en-timing``, the four-state reset simulation on RTL and gates,
``make targets-recovered`` (RVT 94.60% and 99.79% at 1.06 GHz and 96.99% and 98.72% at 1.2 GHz, closed and
recovered; cell leakage at TT 12.942 to 7.776 and 11.733 to 10.216 uW), ``make clock-skew``, ``make
view-figures``, ``make scan-reorder-faults`` and ``make spare-check`` on both databases.
The worst setup path at 1.06 GHz is ``u_csr`` into the drain's rounding register
(+23.9 ps); at 1.2 GHz it is ``feat_ready`` into the drain's output register.

What was not run
================

Neither run is one ``make signoff`` invocation: the flow targets ran under ``make`` and the
sign-off as separate runs, and run 28's ECO, recovery and views were run a second time at
``c467cef``. ``doc/integration.rst`` was not brought up to the new views.
