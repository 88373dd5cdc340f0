====
Runs
====

Each row is one run of the full-size design. Slack is at the slow corner, hold at
the fast corner, and area is the standard-cell area without the 9,871.5 um2 of
macros. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - Detailed placement
     - -67.5
     - -4,376
     - -5.0 (slow, before repair)
     - \-
     - \-
     - 7,276
     - ``run01_first_placement.rst``
   * - 2
     - Detailed placement
     - -22.0 (all on ``scan_en``; +27.1 register to register)
     - -3,471
     - not run
     - \-
     - \-
     - 7,735
     - ``run02_placement.rst``
   * - 3
     - Clock tree, global routing stopped at pin access
     - +0.2 (flow view)
     - 0
     - -0.7
     - not reached
     - \-
     - \-
     - ``run03_clock_tree.rst``
   * - 4
     - Detailed routing stopped in its first iteration (DRT-0255)
     - -96.0 (global-route parasitics, no repair after the tree)
     - -11,286
     - -77.1
     - 0
     - not reached
     - 8,102 after the tree
     - ``run04_upright_srams.rst``
   * - 5
     - GDS, sign-off (two ``--only`` runs covering every check)
     - -73.1 (2 outputs; -2.3 on registers), sign-off
     - -119.5 (setup at SS, sign-off)
     - -68.0 (FF, sign-off)
     - 0
     - 3 (M4 spacing between hash banks); kit deck clean on its sampled windows
     - 8,449 routed
     - ``run05_first_full_pass.rst``
   * - 6
     - ``make signoff`` from a clean checkout: GDS, ECO stage, views, sign-off in one run
     - +5.4 (SS, sign-off; -210.1 before the ECO stage)
     - 0
     - -11.2 (FF, sign-off, 2 SRAM inputs)
     - 0
     - 0 router violations after the ECO stage; kit deck clean on its sampled windows
     - 8,416 routed
     - ``run06_clean_signoff.rst``
   * - 7
     - ``make signoff`` from a clean checkout, stopped in detailed routing
     - +20.1 (global-route parasitics, after repair; -141.5 before)
     - 0
     - +8.8 (flow view, after repair)
     - 0
     - not reached
     - 8,402 at global routing, before its repair
     - ``run07_closure.rst``
   * - 8
     - Tree and routing again on run 7's placement, two ECO rounds, recovery, views,
       sign-off (SIGNOFF FAIL: ``equiv`` and gate-level tests, port skew)
     - +1.86 (SS, sign-off; +6.9 at global routing after repair, -182.8 before)
     - 0
     - +9.98 (FF, sign-off; -1.3 before the ECO stage)
     - 0
     - 0 router violations after the ECO stage (1 before); DRC 0
     - 8,306 routed
     - ``run07_closure.rst``
   * - 9
     - ``make signoff`` from a clean checkout, detailed routing killed (out of memory)
     - +4.2 (global-route parasitics, after repair; -182.8 before)
     - 0
     - +3.0 (flow view, after repair)
     - 0
     - not reached
     - \-
     - ``run09_release.rst``
   * - 10
     - Tree again on run 8's placement with the restitch fixed, routing, one ECO round,
       recovery, views, sign-off (SIGNOFF FAIL on ``routing`` only, both databases)
     - +8.2 (SS, sign-off; +10.1 at global routing after repair, -258.5 before)
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 2 router violations (M3 shorts at the keep-out edge); DRC 0
     - 8,305 routed
     - ``run09_release.rst``
   * - 11
     - ``make signoff`` from a clean checkout (release run), ECO route with the keep-out's
       rail-edge strip blocked; sign-off by ``make signoff-checks`` after the output folder
       fix (SIGNOFF PASS, both databases)
     - +5.4 (SS, sign-off; +10.1 at global routing after repair)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - 0 router violations after the ECO stage (2 before); DRC 0
     - 8,306 routed
     - ``run11_release.rst``
   * - 12
     - ``make signoff`` from a clean checkout of ``5f5018f`` in a single invocation (release
       run): every stage, both sign-off runs and the project's checks, status 0 in 5 h 13 min
       (SIGNOFF PASS, both databases; ``--release`` PASS on both)
     - +4.6 (SS, sign-off; +10.1 at global routing after repair)
     - 0
     - +9.7 (FF, sign-off)
     - 0
     - 0 router violations after the ECO stage (2 before); DRC 0
     - 8,305 routed
     - ``run12_release.rst``
   * - 13
     - 1.2 GHz grade (``SCD_GRADE=scd_fast``), stage by stage in the working checkout with the
       flow scripts of ``c628876``: every stage, one ECO round, recovery, views, sign-off of
       both databases and the project's checks (SIGNOFF PASS, both databases)
     - +8.8 (SS, sign-off; -3.7 at global routing after repair, -163.7 before)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 router violations after the ECO stage (4 before); DRC 0
     - 8,397 routed
     - ``run13_fast_grade.rst``
   * - 14
     - ``make signoff-fast`` from a clean checkout of ``0d2b047`` in a single invocation
       (release run of the 1.2 GHz grade): every stage, both sign-off runs and the project's
       checks, status 0 in 4 h 36 min (SIGNOFF PASS, both databases; ``--release`` PASS on
       both); databases and views byte-identical to run 13's
     - +8.8 (SS, sign-off; -3.7 at global routing after repair, -163.7 before)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 router violations after the ECO stage (4 before); DRC 0
     - 8,397 routed
     - ``run14_release_fast.rst``
   * - 15
     - Two detailed routes of run 12's global-route database at eight threads, one at a time,
       and a third from another 1.06 GHz global-route database with the same DEF, stopped
       after ten minutes: the first two byte-identical to each other and to run 12's; the
       third parts before the first iteration, from ids that the restitch's removal order
       changed
     - \-
     - \-
     - \-
     - \-
     - 2 router violations after 64 iterations, as run 12 (M3 shorts at the keep-out edge)
     - 8,305 routed (run 12's)
     - ``run15_route_repeat.rst``
   * - 16
     - 1.06 GHz grade with the spare-cell base, stage by stage in the working checkout, through
       detailed routing (four earlier placements stopped on spare cells; the flow of this run
       predates ``b08d73a``)
     - +18.1 (SS, extracted, before ECO; +20.2 on the global routes)
     - 0
     - -5.6 (FF, before ECO)
     - 0
     - 0 router violations after 7 iterations, before the ECO route
     - \-
     - ``run16_spare_base.rst``
   * - 17
     - 1.2 GHz grade with the spare-cell base, through the tree twice and global routing: the
       first global route stopped at -155.8 ps on drain output registers behind a clock
       branch left across an SRAM pair; the second with the clock buffer move
     - -26.8 then +43.2 (SS, after the tree)
     - \-
     - +9.8 then -5.0 (FF, after the tree)
     - 0
     - not routed
     - \-
     - ``run17_fast_spare_base.rst``
   * - 18
     - 1.2 GHz grade: the global-route stage again from run 17's tree database, with the
       drain's clock gate kept, input capture leaves delayed and the hold repair's setup
       margin tried in turn (E2, E3, E6); the feature paths gain 30 ps, and no variant meets
       setup at the end of the stage
     - -16.6 (E2), -35.1 (E3) and -13.5 (E6) at the end of the stage
     - \-
     - \-
     - \-
     - not routed
     - \-
     - ``run18_fast_grt.rst``
   * - 19
     - ``make signoff`` of the 1.06 GHz grade on a clean clone of ``248d35b``: both
       ``--release`` runs pass; the invocation fails on the closed run's ``routing`` (killed
       by the OOM killer) and on ``make clock-skew`` (tree means 48.8 ps apart at SS)
     - +21.4 (SS, sign-off); +7.7 recovered
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0 router violations after detailed routing and after the ECO route; DRC 0
     - 8,456 routed
     - ``run19_release_candidate.rst``
   * - 20
     - ``make signoff`` of the 1.06 GHz grade on a clean clone of ``6865430``, with the
       ``reg_clk`` root balance: all four sign-off runs pass (also ``--release``), tree means
       -14.6 ps at SS; the invocation fails on the restitch guard's bad-input case, which
       planted no fault on this database
     - +9.3 (SS, sign-off); +5.8 recovered
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 0 router violations after detailed routing and after the ECO route; DRC 0
     - 8,460 routed
     - ``run20_release_scd.rst``
   * - 21
     - 1.2 GHz grade through detailed routing at ``6865430`` with a last setup pass after the
       hold repair; run beside run 20
     - -13.4 before the last pass, -1.1 at the end of the stage
     - -1.1
     - +10.0 (SS estimate of the stage)
     - 0
     - 0 router violations after seven iterations of the detailed route
     - \-
     - ``run21_fast_grt.rst``
   * - 22
     - ``make signoff-fast`` on a clean clone of ``0de5e51``: global routes and detailed route
       as run 21's (same DEF); stopped in its ECO round, whose far-load buffering found no
       pin with brackets in its name and left two slew misses (fixed at ``012f9c2``)
     - -1.1 at the end of the global-route stage; +12.3 extracted after the detailed route
     - 0
     - +10.0 (FF, ECO round 1 estimate)
     - 0
     - 0 router violations after seven iterations of the detailed route
     - \-
     - ``run22_release_fast.rst``
   * - 23
     - ``make signoff`` of the 1.06 GHz grade on a clean clone of ``0de5e51``: release run of
       release 1.2, status 0; all four sign-off runs pass (also ``--release``); placement,
       tree, detailed route and sign-off figures as run 20's (same DEF after the detailed
       route from two whole builds)
     - +9.3 (SS, sign-off); +5.8 recovered
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 0 router violations after detailed routing and after the ECO route; DRC 0
     - 8,460 routed
     - ``run23_release_scd.rst``
   * - 24
     - The 1.2 GHz grade's ECO round, recovery and sign-off on run 22's databases, in its
       clone at ``012f9c2``: one ECO round, 0 slew misses; sign-off fails ``ir`` (VDD 2.08%,
       limit 2%, under the keep-out's east end) and ``record`` (cell area over release 1.1's
       row)
     - +12.5 (SS, sign-off); +5.4 recovered
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - 0 router violations after the detailed route and after the ECO route
     - 8,579 routed
     - ``run24_fast_eco.rst``
   * - 25
     - Release 1.3 at 1.06 GHz: ``make signoff`` on a clean clone of ``f2a34a3``
       (fast-forwarded to ``cb4fa58`` and ``55f9a67``); status 2 on ``crossings`` in its own
       sign-off; ``--release`` on both databases: SIGNOFF PASS
     - +15.8 (SS, sign-off); +5.1 recovered
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0 router violations after the detailed route and after the ECO route; 0 DRC
     - 8,627 routed
     - ``run25_release13.rst``
   * - 26
     - Release 1.3 at 1.2 GHz: ``make signoff-fast`` on a clean clone of ``f2a34a3``
       (fast-forwarded to ``cb4fa58`` and ``55f9a67``); its own sign-off runs stopped for
       memory, project checks run by hand; ``--release`` on both databases: SIGNOFF PASS
     - +9.6 (SS, sign-off); +5.3 recovered
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 router violations after the detailed route and after the ECO route; 0 DRC
     - 8,771 routed
     - ``run25_release13.rst``
   * - 27
     - Release 1.4 at 1.06 GHz: ``make eco recover views power-sources`` on a clean clone of
       ``88f251b`` (fast-forwarded to ``e22b7b3`` before sign-off); ``--record`` and
       ``--release`` on both databases
     - +23.9 (SS, sign-off); +5.2 recovered
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0 router violations after the detailed route and after the ECO route; 0 DRC
     - 8,716 routed
     - ``run27_release14.rst``
   * - 28
     - Release 1.4 at 1.2 GHz: the same on a clean clone of ``88f251b``; the ECO stage
       crashed (segfault in repair_timing's buffer removal) and was run again at
       ``c467cef``; ``--record`` and ``--release`` on both databases
     - +10.4 (SS, sign-off); +5.7 recovered
     - 0
     - +9.2 (FF, sign-off)
     - 0
     - 0 router violations after the detailed route and after the ECO route; 0 DRC
     - 8,861 routed
     - ``run27_release14.rst``
