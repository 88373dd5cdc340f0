========================================================
Run 21: a last setup pass on the 1.2 GHz global routes
========================================================

Run 21 builds the 1.2 GHz grade through global routing in the working checkout, at eight
threads: ``make SCD_GRADE=scd_fast cts`` from an empty build folder at ``6865430``, then
``make SCD_GRADE=scd_fast orfs-do-5_1_grt`` with a last setup pass added to the
global-route stage (``SCD_GRT_LAST_SETUP`` in ``mk/grade.mk``, set for this grade only). It
judges the pass at global routing, before any detailed route, against run 18, whose stage
ended at -13.5 ps (E6) after the hold buffers were legalized and routed. It ran beside
run 20's tree step and global routing.

The pass
========

After the hold repair, its reroute and the last slew repair, the stage runs
``repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning``, then the hold
repair, a reroute, the slew repair and a reroute again. Without new buffers or clones the
pass moves few cells: it removed 5 buffers, resized 2 cells (one up, one to a faster Vt)
and swapped one pin pair, and its table's counts of inserted buffers (14) and clones (1)
stay those of the pass before it through every iteration. It ended at -7.2 ps on its own
estimate. The hold repair after it found 2 endpoints and added 2 buffers, and after the
reroute and the slew repair the stage read -1.1 ps.

.. list-table:: Global-route stage of run 21, ``func`` mode, SS (ps), from the stage's log
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - Before repair
     - -192.4
     - -11.2
   * - After the slew repair
     - -121.9
     - -11.2
   * - After the first setup pass without SLVT
     - -21.5
     - -11.2
   * - After the second pass, the hold repair (204 buffers) and their reroute
     - -13.4
     - +9.3
   * - After the last slew repair (where run 18's E6 ended, at -13.5)
     - -13.4
     - +9.3
   * - After the last setup pass, its hold repair and reroutes
     - -1.1
     - +10.0

The worst paths at the end are those of ``feat_ready`` into the drain's feature register
(``u_drain.feat_data[0]`` at -1.1 ps, the next four at +0.9 to +1.8 ps). Release 1.1's
stage ended at -3.7 ps, and its detailed route then read +8.0 ps.

A fresh session on the stage's database (``make SCD_GRADE=scd_fast stage-slack
STAGE_ODB=build/fast/flow/results/asap7/scd/base/5_1_grt.odb STAGE_SPEF=global_route``,
``constraints/func_fast.sdc``, the platform's layer resistances without the stage's own
settings) reads otherwise:

.. code-block:: text

   stage_slack: 5_1_grt.odb, global routes, clock propagated: setup 16.1 ps (TNS 0.0 ps) at slow, hold -0.9 ps at fast and 9.0 ps at slow
   stage_slack: feat_ready into u_drain: 24.9 ps into u_drain.feat_data[0]$_DFFE_PP_/D
   stage_slack: u_csr into u_drain: 25.2 ps into u_drain.u_lane[0].shifted_byte[1]$_DFF_P_/D

The two readings of the same database differ by 17 ps in setup and 11 ps in hold, so
neither is a sign-off figure; the detailed route and its extraction decide.

Clock steps on the global routes
================================

- The gate balance moved the drain's and the multiplier array's clock gates to
  ``clknet_0_core_clk``: the worst port register went from 47.7 ps, outside the 41.65 ps
  limit, to 37.6 ps, so the move was kept (rule A of run 18).
- 16 rounds of leaf balance: worst port register 37.8 ps. The input leaf delays then
  delayed 31 capture leaves, with the worst port register at 38.4 ps.
- The ``reg_clk`` root balance measured the tree means 3.3 ps apart at SS, 4.9 ps at TT
  and 9.7 ps at FF in a fresh session; without the port-side buffer they were 26.5 ps
  apart, so the chain kept its seven buffers.
- No overflow on any layer (``GRT-0096``), 489,891 um of wire.

The stage took 68 min 5 s with a peak of 3.4 GB.

Detailed route
==============

``make SCD_GRADE=scd_fast orfs-do-5_2_route`` then routed the stage's database at eight
threads, beside run 20's ``--record`` runs and a CI run (a first start was stopped after
ten minutes to free memory for them). It ended with 0 violations after seven iterations
(15,258, 1,848, 1,089, 29, 9, 9, 0), none at the keep-out edge (review row S10), in
61 min 56 s with a peak of 23.9 GB. The routed database has not been extracted or timed.

Open
====

- The grade's ECO round, recovery, views and sign-off with the spare base, and so its tree
  means, clock pin slew and IR drop routed, in one ``make signoff-fast`` from a clean
  checkout.
