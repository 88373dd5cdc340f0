==============================
Run 14: release run of 1.2 GHz
==============================

Run 14 is one ``make signoff-fast`` on a clean clone of commit ``0d2b047``, started at
00:29:17 on eight threads (``NUM_CORES = 8`` in ``flow/config.mk``) with an empty ``HOME``,
in ``/var/cache/scd-release13/scd``. The clone was not changed during the run. The one
invocation builds the 1.2 GHz grade's closed macro, its ECO round, the recovered macro and
the views into ``build/fast``, runs both sign-off configurations of the grade side by side
and then the project's checks. A folder beside the clone was linked to the specification's
lock folder, so that sign-off's ``lock`` check had the locked limits to compare.

The invocation ended with status 0 at 05:05:46, after 16,589 s (4 h 36 min):

.. code-block:: text

   SIGNOFF PASS scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: PASS, 8 chains shifted both patterns
   reset_xcheck: PASS on rtl gate
   targets: PASS SLVT 0.01% of logic cells, limit at most 35%
   targets: PASS RVT 97.76% of logic cells, limit at least 30%
   targets: PASS SLVT 0.00% of logic cells, limit at most 35%
   targets: PASS RVT 99.07% of logic cells, limit at least 30%
   clock_skew: slow          422.2      459.4      -37.2     41.7 pass
   clock_skew: typical       298.4      316.8      -18.4     41.7 pass
   clock_skew: fast          227.8      235.6       -7.8     41.7 pass
   clock_skew: PASS
   view_figures: PASS
   fault shared_tail: shared_tail: restitch stopped: FLW-0908
   release: make signoff-fast rc 0 after 16589 s, end Sat Dec 26 05:05:46 UTC 2026

The same databases as run 13
============================

Run 13 built the grade stage by stage in the working checkout with the flow scripts of
``c628876``. The commits from there to ``0d2b047`` change no flow script, and run 14 gave
the same databases. Every stage log through global routing equals run 13's apart from paths
and run times, with the same odb sha1 through the tree step. The detailed route ended with
the same four M3 shorts at the keep-out's south edge and setup +8.0 ps at SS, and the ECO
round printed run 13's lines:

.. code-block:: text

   eco round 1 before repair: setup WNS 8.0 TNS 0.0 ps slow (typical 125.8, fast 185.8), hold WNS -1.7 ps fast (typical 7.1, slow 14.2) TNS -3.1 ps fast, 0 slew 0 cap 0 fanout violations, misses: hold fast
   eco round 1: setup WNS 8.8 TNS 0.0 ps slow (typical 125.9, fast 185.8), hold WNS 7.2 ps fast (typical 17.1, slow 26.1) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route

Its first route attempt stopped at the same scan-enable pin without access (DRT-1231) and
the second routed clean. The DEF of the detailed route, of the ECO database and of the
recovered database, with the header lines left out, are byte-identical to run 13's, and so
are the views ``scd.lef``, ``scd_slow.lib``, ``scd_typical.lib`` and ``scd_fast.lib``. Unlike
runs 11 and 12 of the 1.06 GHz grade, the detailed route repeated exactly here at the same
thread count. The picture of run 13's recovered database (``runs/run13_recovered.png``)
therefore shows run 14's as well.

.. list-table:: Stage times of run 14 (ORFS logs and file times)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 1 min 40 s
     - 0.8 GB
   * - Floorplan, macros, taps, grid
     - 2 min 26 s
     - 1.0 GB
   * - Placement
     - 14 min 31 s
     - 1.6 GB
   * - Clock tree
     - 11 min 15 s
     - 2.0 GB
   * - Global routing with the leaf balance and repair
     - 48 min 32 s
     - 3.0 GB
   * - Detailed routing
     - 69 min 35 s
     - 22.3 GB
   * - Fill, final report and GDS
     - 8 min
     - 3.0 GB
   * - ECO round, with two route attempts
     - 61 min
     - not logged
   * - Recovery
     - 13 min 41 s
     - 3.0 GB
   * - Views
     - 3 min 42 s
     - not logged

Sign-off
========

The invocation's own sign-off runs, six jobs each side by side, gave SIGNOFF PASS on both
configurations (29 and 30 passed). ``signoff run --release`` ran on each database in the
same clone as soon as the invocation had built it, the closed one with eight jobs during the
recovery and the recovered one with four beside the views and the invocation's own runs:

.. code-block:: text

   release_fast: start Sat Dec 26 04:07:31 UTC 2026 at 0d2b0479e44bc58c8b858cb9af4d113ca2d9adc7
   SIGNOFF PASS scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_fast: rc 0 after 1115 s, end Sat Dec 26 04:26:06 UTC 2026
   release_fast_recovered: start Sat Dec 26 04:21:11 UTC 2026 at 0d2b0479e44bc58c8b858cb9af4d113ca2d9adc7
   SIGNOFF PASS scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release_fast_recovered: rc 0 after 2013 s, end Sat Dec 26 04:54:44 UTC 2026

``lock`` found 0 of 5 locked files missing or changed in all four runs, ``record`` passed
16 of 16 items against the rows that run 13 recorded in ``runs/signoff.csv``, and
``frozen`` found no change of ports, logic, tree, placement or layers between the closed and
the recovered database. Run 13's sign-off of the closed database had 28 checks passed,
because ``record`` had no row of the grade to compare yet. Run 13 wrote those rows, and
here ``record`` passed as well.

Figures
=======

The figures equal run 13's (``runs/run13_fast_grade.rst``), because the databases are the
same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - Setup at SS, TT, FF (``func``)
     - +8.8, +125.6, +186.4 ps
     - +5.2, +126.4, +186.4 ps
   * - Setup at SS (``shift``)
     - +2,556.6 ps
     - +2,548.6 ps
   * - Hold at SS, TT, FF
     - +28.0, +16.7, +7.2 ps
     - +26.7, +17.5, +7.2 ps
   * - ``core_clk`` port registers from the mean at SS
     - 31.6 ps (limit 41.65)
     - 31.6 ps
   * - Worst clock pin slew
     - 58.5 ps at TT (limit 60)
     - 58.5 ps
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.89% / 1.82%
     - 1.89% / 1.82%
   * - Power at TT on the workload
     - 87.71 mW (64.48 mW SRAM)
     - 87.67 mW (64.48 mW SRAM)
   * - Placed cells, wire length
     - 62,010, 382,468 µm
     - 62,010, 382,468 µm
   * - Router violations, DRC deck, LVS
     - 0, 0, passed
     - 0, 0, passed

The project's checks ran after the two sign-off runs in the same invocation: the scan
shift through all eight chains on the ECO netlist, the four-state reset simulation on the
RTL and the synthesized netlist, the Vt mix of both databases, the tree difference
(``make clock-skew``, lines above), the figures read from the views, and the restitch guard
on its bad input. The closest figures are the difference of the tree means (37.2 ps at SS
against 41.7) and the worst clock pin slew (58.5 ps against 60). Their causes are traced in
``runs/run13_fast_grade.rst`` (Thin margins traced), and the fixes there have not been run.
The surviving mutants of the sign-off check are the two of earlier runs (29 of 30 and 19 of
20 caught), which ``make mutant-proofs`` proves equivalent at their units' ports.

Time
====

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Elapsed
   * - ``make signoff-fast`` (every stage, both sign-off runs and the checks)
     - 00:29:17
     - 05:05:46
     - 4 h 36 min
   * - ``signoff run --release signoff/scd_fast.toml``
     - 04:07:31
     - 04:26:06
     - 18 min 35 s
   * - ``signoff run --release signoff/scd_fast_recovered.toml``
     - 04:21:11
     - 04:54:44
     - 33 min 33 s
