=============================================================
Run 20: release run of the 1.06 GHz grade with the spare base
=============================================================

Run 20 is one ``make signoff`` on a clean clone of ``6865430`` at eight threads
(``NUM_CORES`` in ``flow/config.mk``), under ``env -i`` with an empty ``HOME``, on a machine
with an empty cache, the first build with the ``reg_clk`` root balance on the global routes.
A folder beside the clone was linked to the specification's lock folder, and ``signoff run
--release`` ran on each database as soon as the invocation had written its GDS. The clone
was not changed during the run. Run 21 (the 1.2 GHz grade's tree and global routes) and a
second tree step from run 20's placement shared the machine until the detailed route
started; nothing else ran beside the detailed route, the ECO round or the sign-off runs.

The invocation ended with status 2 at 00:07:15, after 16,513 s (4 h 35 min), so it is not
a release. Every sign-off run passed, and one of the project's checks failed:

.. code-block:: text

   release_scd: SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_recovered: SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_recovered: 30 passed
   scan_shift: PASS, 8 chains shifted both patterns
   clock_skew: PASS
   view_figures: PASS
   spare_check: PASS 1248 spares in 78 clusters, 156 flops, ... (both databases)
   targets: PASS (both databases); reset_xcheck: PASS
   shared_tail: FAIL the restitch moved the shared buffer and did not stop
   signoff: scan-reorder-faults FAILED

``make scan-reorder-faults`` is the bad-input case of the restitch guard: it hangs chain 0's
tail flop and one functional load on one buffer, runs the restitch with the tail taken at
the flop's own net, as before the fix, and expects the guard to stop it (``FLW-0908``). On
run 20's tree database the restitch ended chain 0 on the same flop as before, so the tail
did not move, no functional input changed source, and the case planted no fault. The
guard itself was not at fault. The case now reads the restitch's own plan first and plants
the shared tail on a chain whose last flop the restitch changes (``38303ad``); on run 20's
tree database it then took chain 2 and stopped the old restitch with ``FLW-0908``, and on
run 21's database of the 1.2 GHz grade chain 0. The release needs the invocation again from
a commit with that case.

Tree means
==========

The tree step chose seven ``reg_clk`` root buffers, at -20.2, -3.4 and +5.7 ps at SS, TT
and FF, line for line as in run 19. On the global routes the gate balance hung the drain's
clock gate one level up again, and the new root balance then measured, in fresh sessions:

.. code-block:: text

   [INFO FLW-0654] reg_clk root chain of 7 buffers: worst tree mean difference 34.1 ps.   (-34.1 / -13.6 / -2.8)
   [INFO FLW-0655]   without reg_clk_root_delay7011: worst tree mean difference 12.7 ps, taken out   (-4.4 / +7.1 / +12.7)
   [INFO FLW-0655]   without reg_clk_root_delay7009: worst tree mean difference 29.7 ps, kept   (+28.3 / +29.7 / +29.5)
   [INFO FLW-0656] reg_clk root chain of 6 buffers: worst tree mean difference 12.7 ps.

``make clock-skew`` on the closed database read -14.6, -2.4 and +4.0 ps at SS, TT and FF
(limit 47.2 ps; run 19: -48.8, -26.1 and -13.7 ps; release 1.0: 20.5, 3.7 and 6.2 ps).
The worst ``core_clk`` port register lies 41.1 ps from the mean at SS (limit 47.15 ps),
against 30.9 ps in run 19: with one root buffer fewer, the port budgets, which follow the
clock means, moved.

Stages
======

.. list-table:: Slack of run 20, ``func`` mode (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
   * - Tree (the stage's log, fresh tree means above)
     - \-
     - \-
   * - Global routes, before their repair
     - -169.5
     - -25.9
   * - Global routes, after the root balance
     - -80.3
     - -25.9
   * - Global routes, end of the stage
     - +14.2
     - +4.6
   * - Detailed route (extracted, ECO round 1 before repair)
     - -28.0
     - -6.0 at FF, -3.2 at SS
   * - ECO round 1 (its extraction)
     - +9.3
     - +10.0 at FF
   * - Sign-off, closed
     - +9.3
     - +14.6 / +16.2 / +9.1 at SS / TT / FF
   * - Sign-off, recovered
     - +5.8
     - +28.3 / +18.3 / +10.0

The detailed route ended with 0 violations after five iterations (15,648, 1,753, 1,211,
34, 0), with no short at the keep-out edge (review row S10). The ECO round's route stopped
twice at pins without access (``DRT-1231``, on scan pins of ``u_pair_queue``) and routed
clean at the third attempt: repair 260 s, route 3,758 s, check 167 s, 0 violations.

.. list-table:: Sign-off figures of run 20 (closed / recovered)
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, DRC
     - 0, 0 (both)
   * - Clock pin slew at TT (sign-off)
     - 32.5 ps at ``spare_c31_dff0/CLK`` (limit 60; release 1.0: 56.6 ps)
   * - Port registers from the ``core_clk`` mean at SS / TT / FF
     - 41.1 / 39.0 / 36.8 ps (limit 47.15)
   * - IR drop ``VDD`` / ``VSS``
     - 1.68% / 1.62% (both)
   * - Power at TT on the workload
     - 78.15 / 78.06 mW
   * - Cell area, placed cells
     - 8,459.7 um2, 62,163
   * - Logic cells without spares, Vt mix (RVT / LVT / SLVT)
     - 60,915; 94.51 / 5.10 / 0.40% closed, 99.73 / 0.18 / 0.09% recovered
   * - Standard cell leakage at TT without spares
     - 12.635 uW, 7.530 uW after recovery (-40.4%); spares 0.156 uW
   * - Spare check, both databases
     - 1,248 spares (136 ``core_clk`` and 20 ``reg_clk`` flops), 18.41 um to a spare flop,
       17.98 um to one on the own clock

Review findings of release 1.1
==============================

``make stage-slack FLOW_WORK=<clone>/build/flow`` on the closed database with its
extraction, ``func.sdc``, slow corner:

.. code-block:: text

   stage_slack: 6_final.odb, extraction, clock propagated: setup 9.3 ps (TNS 0.0 ps) at slow, hold 10.0 ps at fast and 14.6 ps at slow
   stage_slack: feat_ready into u_drain: 35.2 ps into u_drain.feat_data[127]$_DFFE_PP_/D
   stage_slack: u_csr into u_drain: 9.3 ps into u_drain.u_lane[0].shifted_byte[1]$_DFF_P_/D

The worst path of the closed database is again the register interface's ``shift`` into
the drain's ``shifted_byte`` (run 19: +21.4 ps; release 1.0's worst path lay elsewhere). Runs
19 and 20 place the spare clusters alike, since their tree steps read the same tree means
line for line, and their global-route stages differ by the gate rule, the input leaf delays
and the root balance; which of those moved this path was not traced. The bias, scale and
shift registers cross about 100 um from the south-east corner to the drain. A register
stage for those values beside the drain would relieve the path; that is an RTL change, and
the RTL is frozen. ``feat_ready`` keeps +35.2 ps at SS (run 19: +39.8 ps).

Tree step repeat
================

The tree step was run a second time, in a scratch folder at eight threads, from run 20's
``3_place.odb`` (``make orfs-do-4_1_cts FLOW_WORK=...``). The two ``4_1_cts.odb`` files are
byte-identical (md5 ``419732a2...``), so the restitch in name order gives the same database,
ids and order included, and the tree step repeats. Two detailed routes from one
global-route database were compared in run 15; the whole chain from the tree to the
detailed route has not yet been run twice.

.. list-table:: Stage times of run 20 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 1 min 33 s
     - 0.7 GB
   * - Global placement
     - 9 min 56 s
     - 1.7 GB
   * - Clock tree
     - 14 min 30 s
     - 2.1 GB
   * - Global routing with the balances and repair
     - 59 min 20 s
     - 3.3 GB
   * - Detailed routing
     - 46 min 2 s
     - 23.7 GB
   * - ECO round, with three route attempts
     - 69 min
     - not logged

``runs/run20_recovered.png`` (``make layout-picture`` on the recovered database) shows the
placement by unit.

Record
======

After the invocation, ``signoff run signoff/scd.toml --record`` and ``signoff run
signoff/scd_recovered.toml --record`` ran side by side in the same clone, four jobs each,
and gave SIGNOFF PASS (28 and 29 passed; ``record`` not applicable while recording). The
renewed ``runs/signoff.csv`` changes 12 rows of each configuration, among them cell area
8,305.4 to 8,459.7 um2 (the spares), setup 8.2 to 9.3 ps closed and 6.6 to 5.8 ps
recovered, and power 77.47 to 78.15 mW.
