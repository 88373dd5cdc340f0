======================================================
Run 23: release run of the 1.06 GHz grade, release 1.2
======================================================

Run 23 is one ``make signoff`` on a clean clone of ``0de5e51`` at eight threads
(``NUM_CORES`` in ``flow/config.mk``), under ``env -i`` with an empty ``HOME``, started at
01:37:44 beside run 22 (the 1.2 GHz grade's release run from the same commit). A folder
beside the clone was linked to the specification's lock folder, and ``signoff run
--release`` ran on each database as soon as the invocation had written its GDS. The clone
was not changed during the run. The two detailed routes overlapped from 03:25 to 04:15 at
about 45 GB together, and the two ECO rounds from 04:20 until run 22 was stopped at 05:13;
a 32 GB swap file was added to the machine before both runs. From 05:14 run 24 (the 1.2 GHz
grade's ECO round and sign-off) and a CI run shared the machine, and during the sign-off
runs of both grades up to 8.5 GB were swapped out.

The invocation ended with status 0 at 07:14:15, after 20,194 s (5 h 37 min; run 20 took
16,513 s with less beside it), and both ``--release`` runs passed:

.. code-block:: text

   release_scd: SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_scd_recovered: SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: PASS, 8 chains shifted both patterns
   reset_xcheck: PASS on rtl gate
   targets: PASS (both databases: RVT 94.51% and 99.73%, SLVT 0.40% and 0.09%)
   clock_skew: PASS (tree means -14.6 / -2.4 / +4.0 ps at SS / TT / FF, limit 47.2)
   view_figures: PASS
   fault shared_tail: shared_tail: restitch stopped: FLW-0908
   spare_check: PASS 1248 spares in 78 clusters, 156 flops (both databases)

This is the 1.06 GHz grade's release run of release 1.2. The bad-input case of the restitch
guard chose chain 2, whose last flop the restitch changes, and the old restitch stopped
there as it should.

The flow scripts of the 1.06 GHz grade are the same at ``6865430`` (run 20) and
``0de5e51``: ``b37433f`` adds a pass that only the 1.2 GHz grade runs, and the other commits
between them change checks, test cases and documents. ``38303ad`` is the fix of the restitch
guard's bad-input case, on which run 20's invocation failed.

Same layout as run 20
=====================

``3_place.odb`` and ``4_1_cts.odb`` are byte-identical to run 20's (sha1 ``6656a135`` and
``d76692da``). The global-route stage printed run 20's lines apart from paths and times,
including the root balance that took ``reg_clk_root_delay7011`` out (worst tree-mean
difference 34.1 to 12.7 ps), and ended at +14.2 ps setup and +4.6 ps hold. Its
``5_1_grt.odb`` differs from run 20's in bytes, but the DEF and the route guides written from
the two are byte-identical. The detailed route took the same five iterations (15,648,
1,753, 1,211, 34, 0), and the DEF written from its ``5_2_route.odb`` is byte-identical to the
DEF written from run 20's. Two whole builds from clean clones, at eight threads, thus give
the same detailed route: the finding of runs 11 and 12 (the route did not repeat) is gone
since the restitch removes its scan buffers in name order (``runs/run15_route_repeat.rst``).

The ECO round printed run 20's lines: setup -28.0 ps and hold -6.0 ps before repair,
+9.3 ps and +10.0 ps in its own extraction, 0 routing violations, the route in three
attempts past pins without access (``DRT-1231``), repair 319 s, route 4,982 s, check 185 s.

Stages
======

.. list-table:: Slack of run 23, ``func`` mode (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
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
     - +9.3 (``u_csr`` into the drain)
     - +14.6 / +16.2 / +9.1 at SS / TT / FF
   * - Sign-off, recovered
     - +5.8
     - +28.3 / +18.3 / +10.0

.. list-table:: Stage times of run 23 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 26 s
   * - Global placement
     - 8 min 54 s
   * - Tree
     - 14 min 20 s
   * - Global routes with repair
     - 1 h 5 min
   * - Detailed route
     - 51 min 45 s (23.4 GB)
   * - ECO round (repair, three route attempts, check)
     - 1 h 32 min

Sign-off figures
================

Every figure that sign-off printed equals run 20's (``runs/run20_release_scd.rst``):

.. list-table:: Sign-off figures of run 23 (closed / recovered)
   :header-rows: 1

   * - Figure
     - Value
   * - Port registers from the ``core_clk`` mean at SS / TT / FF
     - 41.1 / 39.0 / 36.8 ps (limit 47.15)
   * - Slew, worst at SS
     - 294.7 ps at ``_94492_/A2`` (limit 320)
   * - IR drop ``VDD`` / ``VSS``
     - 1.68% / 1.62% (both databases)
   * - Power at TT on the workload
     - 78.15 / 78.06 mW
   * - Vt mix of the logic cells without spares (RVT / SLVT)
     - 94.51 / 0.40% closed, 99.73 / 0.09% recovered
