==================================================
Run 18: setup on the 1.2 GHz grade's global routes
==================================================

Run 18 starts from run 17's second tree database of the 1.2 GHz grade (``4_cts.odb``,
flow of ``95eeec9``) and repeats only the global-route stage, in scratch work folders at
eight threads, to find why its setup repair stopped at about -36 ps and to judge the fix
there before any detailed route.

Cause
=====

A probe of the stage up to the repair read the paths into the drain's feature output
register (``u_drain.feat_data``) on the global routes. Every one starts at ``feat_ready``:

.. code-block:: text

   feat_ready (in)                      228.9, 96.0 um   input delay 376 ps from the tree's mean
   input191  BUFx12f                    225.9, 96.1
   _52020_   NOR2x2                     148.7, 112.9     drain state meets feat_ready
   _52028_   NOR2x2, two rebuffers      149.0 to 166.3
   _54616_   AND2x4, place7185 BUFx12f  166.9, 110.7
   place7184 BUFx12f                    218.2, 105.3     71.5 ps behind a 51 um wire
   _55012_   AO221x1                    224.0, 89.9
   u_drain.feat_data[10]/D              -40.9 ps before the gate balance, -59.9 ps after

The path runs 80 um west from the pin to the drain's state logic and back, about 370 ps of
logic and wire against 429 ps, and its capture clock (the drain's gated tree) arrives
earlier than the mean, to which the input delay is referred. On the global routes the gate
balance then hung the drain's clock gate one level up (``clknet_1_1__leaf_core_clk`` to
``clknet_0_core_clk``): the worst port register went from 54.7 to 52.5 ps, still outside
the 41.65 ps limit, while every drain register moved 25.7 ps earlier at SS, and the
feature paths lost 19 ps. The tree step had made its own setup repair with the gate one
level lower, where the placement estimate put it.

Changes tried
=============

- **A.** On the global routes a gate moves only where that brings the worst port register
  inside the limit from outside it (``gate_move_kept`` in ``flow/clock_gate_balance.tcl``).
- **B.** After the slew repair, the leaf of each register that captures an input path
  missing the 20 ps margin is delayed by one buffer, worst first, and the change is kept
  where the worst setup slack into and out of the leaf's registers rises, their hold slack
  stays above -10 ps and the worst port register stays inside the limit or no worse
  (``delay_input_leaves``).
- **C.** The hold repair on the global routes keeps the 20 ps setup margin
  (``repair_timing -hold -setup_margin``). Tried in E6 only, with no effect (below), and not
  kept in the flow.

.. list-table:: Global-route stage of run 17's tree database, ``func`` mode, SS (ps)
   :header-rows: 1

   * - Step
     - Run 17 (none)
     - E2 (A, B)
     - E3 (B)
   * - Drain's clock gate
     - moved up
     - kept
     - moved up
   * - Worst port register after the leaf balance (16 rounds)
     - 34.0
     - 46.8
     - 34.0
   * - Input capture leaves delayed, kept of tried
     - \-
     - 24 of 32
     - 31 of 32
   * - Feature paths after the leaf delays
     - \-
     - -11.4
     - -27.7
   * - Setup after the first repair pass (no SLVT)
     - about -42, stopped
     - -0.4
     - -14.4
   * - Setup after the second pass and the hold repair (253 and 244 buffers)
     - \-
     - -52.4
     - -35.1
   * - Setup at the end of the stage
     - \-
     - -16.6
     - -35.1

Neither closes. B gives the feature paths 30 ps in both runs, and it needs A: with the
gate moved up, the feature paths stay at -43 ps on E3's final global routes. In E2 the
setup repair met its target, and the hold repair that followed broke it: read again on
E2's final database, the worst path (-9.8 ps, ``u_accumulator.row[15][9]`` to
``row[13][29]``) runs through a hold buffer that the repair put on the launching
register's output, which also starts that setup path, while the feature paths kept
+17 ps. C was tried against that.

E2 also shows the cost of A: the free registers then lead a mean that the drain's late tree
pulls back, and 16 rounds of leaf balance leave the worst port register at 46.8 ps, against
41.5 ps on release 1.1's global routes, which sign-off read as 31.6 ps.

With C: E6 and E5
=================

E6 ran A, B and C with 16 rounds of leaf balance. The flow keeps A and B with 16 rounds,
and not C. Up to the hold
repair it repeated E2 line for line (-0.4 ps after the first repair pass, +1.6 ps at the
end of the second on the repair's own estimate). C did not change the hold repair's work
(252 buffers against 253), and once the changed nets were routed again the stage read
-144.2 ps on ``u_accumulator.row[13][29]``, which the last slew repair brought back:

.. code-block:: text

   grt_repair: after timing repair
   worst slack max -144.20
   u_accumulator.row[13][29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1318.45 1462.64 -144.20 (VIOLATED)
   grt_repair: after the last design repair
   worst slack max -13.51
   u_drain.feat_data[103]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1248.50 1262.01  -13.51 (VIOLATED)
   u_drain.feat_data[112]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1251.11 1262.12  -11.02 (VIOLATED)

So the loss after the hold repair comes with the legalization and routing of its buffers
(up to 19.7 um of displacement), which the repair's estimate does not see, rather than from
the buffers' own delay. E6 ends the stage at -13.5 ps and E2 at -16.6 ps, against -3.7 ps
for release 1.1, on feature paths that B had brought to +1.6 ps.

E5 ran the same with 48 rounds of leaf balance. It was stopped after 32 rounds, to free
memory for run 19's sign-off, at 44.2 ps on the worst port register (46.8 after 16). Each
round delays one early input capture leaf (``u_vox_in``, ``u_weight_loader`` and
``u_hash_unit`` capture registers) and gains a few tenths of a picosecond, at about two
minutes a round, so more rounds are not the way to the limit.

Open
====

- Setup at the end of the stage: the legalization and routing after the hold repair, and
  the feature paths.
- The port registers with the drain's gate kept: the early input capture leaves need to
  move together rather than one a round.
- No detailed route of this grade with the spare base has been run.
