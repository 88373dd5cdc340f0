===================
Run 11: release run
===================

Run 11 is ``make signoff`` on a clean clone of commit ``2fa7638``, started at 02:52:58 on
eight threads (``NUM_CORES = 8`` in ``flow/config.mk``) with an empty ``HOME``, in
``/var/cache/scd-release``. It builds the closed macro, the ECO rounds, the recovered macro
and the views, and runs both sign-off configurations and the project's checks.

The clone was fast-forwarded once, to ``5aebb19``, at 05:47:19, when its detailed route had
ended and before its ECO stage began. The commits in between change only the ECO stage
(``flow/eco_route.tcl``, ``flow/eco_check.tcl``) and documents. Every stage before the ECO
stage ran at ``2fa7638``, and the ECO stage and every later one at ``5aebb19`` or later.
The fast-forward brought in the blockage of the keep-out's rail-edge strip during the ECO
route, because the detailed route had left the two shorts that run 10's ECO route could not
clear (*Runs 9 and 10: release attempt and rebuild*, section Run 10).

Placement and tree
==================

Synthesis, floorplan and placement repeat run 7's exactly, at the same thread count: the
detailed placement ends at an HPWL of 310,812.7 µm, as run 8's placement does, and global
routing gives run 10's figures to the tenth of a picosecond.

.. list-table:: Stage times of run 11 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 2 min 32 s
     - 0.8 GB
   * - Floorplan, macros, taps, grid
     - 2 min 35 s
     - 1.0 GB
   * - Placement
     - 19 min 57 s
     - 1.6 GB
   * - Clock tree
     - 11 min 52 s
     - 2.1 GB
   * - Global routing with the leaf balance and repair
     - 58 min 9 s
     - 2.9 GB
   * - Detailed routing
     - 77 min 57 s
     - 22.9 GB
   * - Final report and GDS
     - 10 min 45 s
     - 3.0 GB

Global routing
==============

.. code-block:: text

   [INFO FLW-0631] Port registers of core_clk before leaf balance: worst 50.3 ps, 295.6 ps outside 30 ps
   [INFO FLW-0633] Port registers of core_clk after leaf balance in 16 rounds: worst 33.0 ps, 62.9 ps outside 30 ps

.. list-table:: Run 11 at global routing (ps)
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
   * - Before repair
     - -258.5
     - -6,063.5
     - -12.7
   * - After slew and capacitance repair
     - -132.9
     - -3,577.8
     - -12.7
   * - After setup and hold repair
     - +10.1
     - 0
     - +3.5

Detailed routing
================

The router took 78.0 minutes on eight threads and ended with two M3 shorts at the keep-out's
south edge, on ``net4918`` and ``net4919``, of the kind that run 10 left:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4918
           bbox = (188.2440, 114.7500) - (188.2620, 114.8450) on Layer M3
   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4919
           bbox = (201.2760, 114.7500) - (201.2940, 114.8090) on Layer M3

ECO stage
=========

.. code-block:: text

   eco round 1 before repair: setup WNS -7.2 TNS -13.4 ps slow (typical 147.9, fast 207.9), hold WNS -0.3 ps fast (typical 2.3, slow 0.6) TNS -0.5 ps fast, 0 slew 0 cap 0 fanout violations, misses: setup slow, hold slow, hold fast
   eco round 1 after repair, on the estimate of the changed nets: setup WNS 0.1 TNS 0.0 ps slow (typical 147.9, fast 207.9), hold WNS 10.0 ps fast (typical 13.0, slow 14.9) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, misses: setup slow

On the ECO stage's first extraction, the detailed route on eight threads left setup at
-7.2 ps at SS, where run 10's route on 14 threads read +7.8 ps.

The round routed ``net4918`` and ``net4919`` again with the 194 nets that repair had
changed, with the keep-out's rail-edge strip blocked on M1 and M2 for the first time:

.. code-block:: text

   [INFO FLW-0809] 2 nets with routing violations: net4918 net4919
   [INFO FLW-0802] Rerouting 196 nets.
   [INFO FLW-0818] Blocked M1 and M2 from 114.759 to 114.885 um above the keep-out's south edge for the route.
   eco round 1: setup WNS 5.4 TNS 0.0 ps slow (typical 147.9, fast 207.9), hold WNS 8.6 ps fast (typical 11.6, slow 13.3) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route
   eco round 1: repair 393 s, route 2271 s in 1 attempts, check 293 s

The router went from 292 violations after its first pass to none in its seventh iteration,
and took 31.3 minutes (peak 21.6 GB). Against run 10's ECO route under the old obstructions:

.. list-table:: ECO route with and without the rail-edge strip blocked
   :header-rows: 1

   * - Figure
     - Run 10 (strip free, six threads)
     - Run 11 (strip blocked, eight threads)
   * - Router violations at the end
     - 2 (M3 shorts at the keep-out edge)
     - 0
   * - Iterations
     - 64
     - 7
   * - Detailed route time
     - 68.5 min
     - 31.3 min
   * - Extracted setup at SS after the round
     - +8.2 ps
     - +5.4 ps
   * - Extracted hold at FF after the round
     - +10.1 ps
     - +8.6 ps

Recovery
========

``make recover`` on the ECO database, with its own extraction at each pass:

.. code-block:: text

   recover: closed database
   recover:   slow    setup     5.39 ps (TNS      0.00)  hold    13.32 ps (TNS     0.00)
   recover:   fast    setup   207.90 ps (TNS      0.00)  hold     8.61 ps (TNS     0.00)
   recover: recovered database
   recover:   slow    setup     5.54 ps (TNS      0.00)  hold    24.05 ps (TNS     0.00)
   recover:   fast    setup   208.00 ps (TNS      0.00)  hold    10.05 ps (TNS     0.00)
   recover: standard cell leakage at TT 12.692 uW before, 7.678 uW after, 5.015 uW recovered (39.5%)
   recover: 2924 cells swapped from L to R
   recover: 141 cells swapped from SL to R
   recover: 59 cells swapped from SL to L

The cells left LVT or SLVT sit on the drain's scale paths (52, worst setup 5.5 ps), the
accumulator (34) and the hash unit (23), where the slack is under 20 ps at SS.

Views and sign-off
==================

``make views`` wrote the GDS, LEF, netlist, the three Liberty models and SPEF files and the
SDC of both modes from the recovered database, and ``make power-sources`` wrote the same
feed points as run 10 (``VDD: 24 pads on 21 M9 straps, 168 feed points``, ``VSS: 18 pads
on 21 M9 straps, 144 feed points``).

Neither sign-off run started. ``make signoff-checks`` redirects each run's output into
``build/signoff``, which nothing had created in a clean clone, so the shell could not open
either log:

.. code-block:: text

   /bin/sh: 2: cannot create build/signoff/full.log: Directory nonexistent
   /bin/sh: 3: cannot create build/signoff/recovered.log: Directory nonexistent

The recipe waits for both runs and counts the failure, so the invocation goes on to the
project's checks and ends in failure. The redirections came in with the recovery stage
(``debecd7``), after run 6, the last clean-clone run to reach sign-off, and the working
checkout already had the folder. Commit
``2189bb5`` creates it first. The clone was fast-forwarded to ``2189bb5`` at 07:23 and
``make signoff-checks`` started in it, beside the first invocation's own project checks.
The sign-off of run 11 therefore comes from a second command on the first one's databases,
not from the single invocation.

The first invocation's project checks all passed, and it ended at 07:37:54 after
17,096 s (4 h 45 min), with the sign-off runs as its only failure:

.. code-block:: text

   scan_shift: PASS, 8 chains shifted both patterns
   reset_xcheck: PASS on rtl gate
   targets: PASS SLVT 0.41% of logic cells, limit at most 35%
   targets: PASS RVT 94.65% of logic cells, limit at least 30%
   targets: PASS SLVT 0.08% of logic cells, limit at most 35%
   targets: PASS RVT 99.65% of logic cells, limit at least 30%
   clock_skew: PASS
   view_figures: PASS
   fault shared_tail: shared_tail: restitch stopped: FLW-0908
   make[1]: *** [Makefile:118: signoff-checks] Error 1
   release: make signoff rc 2 after 17096 s, end Fri Dec 25 07:37:54 UTC 2026

Second command
==============

``make signoff-checks`` at ``2189bb5`` ran both sign-off configurations side by side (six
jobs each) and the project's checks again, and passed in 2,634 s:

.. code-block:: text

   SIGNOFF PASS scd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_recovered: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: make signoff-checks rc 0 after 2634 s, end Fri Dec 25 08:07:28 UTC 2026

``lock`` had nothing to compare, because the clone lies in ``/var/cache/scd-release`` and
the tool found no lock folder beside it. The ``record``
check compared run 11 with run 10's ``runs/signoff.csv`` and passed (setup 5.4 against
8.2 ps, hold 9.0 against 9.9 ps, power 77.469 against 77.470 mW, cell area 8,305.8 against
8,305.4 µm²).

.. list-table:: Run 11 at sign-off
   :header-rows: 1

   * - Figure
     - Closed (``scd``)
     - Recovered (``scd_recovered``)
   * - Setup at SS / TT / FF, ``func``
     - +5.4 / +148.1 / +208.2 ps
     - +5.5 / +148.2 / +208.3 ps
   * - Hold at SS / TT / FF
     - +13.8 / +12.2 / +9.0 ps
     - +24.0 / +15.8 / +10.0 ps
   * - ``core_clk`` port registers at SS / TT / FF
     - 34.3 / 30.7 / 27.9 ps
     - 34.4 / 30.8 / 27.9 ps
   * - ``reg_clk`` port registers at SS
     - 11.6 ps
     - 11.5 ps
   * - Worst clock pin slew at TT
     - 57.4 ps
     - 57.4 ps
   * - Router violations, kit deck markers judged
     - 0, 0
     - 0, 0
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.61%
     - 1.67% / 1.61%
   * - Power on the workload at TT
     - 77.47 mW
     - 77.38 mW
   * - Logic cells, RVT / LVT / SLVT
     - 61,257: 94.65% / 4.94% / 0.41%
     - 61,257: 99.65% / 0.27% / 0.08%
   * - TT leakage, cells / SRAM Liberty
     - 13.117 / 1,289.0 µW
     - 7.724 / 1,289.0 µW

Release bars
============

``signoff run --release`` on both configurations, side by side with six jobs each, in the
clone at ``2189bb5`` and on the same databases, from 08:06 to 08:36. A folder beside the
clone was linked to the specification's lock folder for these runs, so that ``lock`` compared the two locked limits files:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

Time
====

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Elapsed
   * - ``make signoff`` (all stages and checks; sign-off runs not started)
     - 02:52:58
     - 07:37:54
     - 4 h 45 min
   * - ``make signoff-checks`` (both sign-off runs and the checks)
     - 07:23:34
     - 08:07:28
     - 44 min

The second command started while the first one's checks were still running. At one commit,
from a clean checkout, the whole run would take about five and a half hours on eight
threads.
