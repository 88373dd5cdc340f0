===================
Run 12: release run
===================

Run 12 is one ``make signoff`` on a clean clone of commit ``5f5018f``, started at 09:00:15
on eight threads (``NUM_CORES = 8`` in ``flow/config.mk``) with an empty ``HOME``, in
``/var/cache/scd-release12/scd``. The clone was not changed during the run. The one
invocation builds the closed macro, the ECO rounds, the recovered macro and the views, runs
both sign-off configurations side by side and then the project's checks. A folder beside the
clone was linked to the specification's lock folder, so that sign-off's ``lock`` check had
the locked limits to compare.

The invocation ended with status 0 at 14:13:21, after 18,786 s (5 h 13 min):

.. code-block:: text

   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: PASS, 8 chains shifted both patterns
   reset_xcheck: PASS on rtl gate
   targets: PASS SLVT 0.40% of logic cells, limit at most 35%
   targets: PASS RVT 94.65% of logic cells, limit at least 30%
   targets: PASS SLVT 0.08% of logic cells, limit at most 35%
   targets: PASS RVT 99.64% of logic cells, limit at least 30%
   clock_skew: PASS
   view_figures: PASS
   fault shared_tail: shared_tail: restitch stopped: FLW-0908
   release: make signoff rc 0 after 18786 s, end Fri Dec 25 14:13:21 UTC 2026

Placement and tree
==================

Synthesis, floorplan, placement and the tree repeat run 11's exactly at the same thread
count: the detailed placement ends at an HPWL of 310,812.7 µm, the tree step delays
``reg_clk`` by the same 6 ``BUFx4_ASAP7_75t_R`` (worst tree difference 21.2 ps), and the
global routing log, with the leaf balance and the repair, equals run 11's line for line
except for its run times.

.. list-table:: Stage times of run 12 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 2 min 22 s
     - 0.8 GB
   * - Floorplan, macros, taps, grid
     - 2 min 38 s
     - 1.0 GB
   * - Placement
     - 19 min 30 s
     - 1.6 GB
   * - Clock tree
     - 14 min 36 s
     - 2.2 GB
   * - Global routing with the leaf balance and repair
     - 62 min 55 s
     - 2.9 GB
   * - Detailed routing
     - 83 min 40 s
     - 22.9 GB
   * - Fill, final report and GDS
     - 8 min 34 s
     - 3.0 GB

Detailed routing
================

The detailed route does not repeat run 11's. It ended with two M3 shorts at the keep-out's
south edge, as runs 10 and 11 did, but on ``net4913`` and ``net4919`` (run 11:
``net4918`` and ``net4919``), and the ECO stage's first extraction read setup +4.6 ps at
SS where run 11's read -7.2 ps:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4913
           bbox = (191.6280, 114.7500) - (191.6460, 114.8450) on Layer M3
   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4919
           bbox = (200.0880, 114.7500) - (200.1060, 114.8090) on Layer M3

ECO stage
=========

.. code-block:: text

   eco round 1 before repair: setup WNS 4.6 TNS 0.0 ps slow (typical 142.0, fast 201.9), hold WNS -1.2 ps fast (typical 1.3, slow 1.4) TNS -1.8 ps fast, 0 slew 0 cap 0 fanout violations, misses: hold fast
   [INFO FLW-0811] 84 endpoints below the hold margin before repair.
   [INFO FLW-0801] 84 cells are new, resized or moved.
   [INFO FLW-0809] 2 nets with routing violations: net4913 net4919
   [INFO FLW-0802] Rerouting 170 nets.
   [INFO FLW-0818] Blocked M1 and M2 from 114.759 to 114.885 um above the keep-out's south edge for the route.
   eco round 1 after repair, on the estimate of the changed nets: setup WNS 4.6 TNS 0.0 ps slow (typical 142.0, fast 201.9), hold WNS 10.0 ps fast (typical 12.7, slow 14.4) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: setup WNS 4.6 TNS 0.0 ps slow (typical 142.1, fast 202.0), hold WNS 9.7 ps fast (typical 12.6, slow 14.3) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route
   eco round 1: repair 362 s, route 2236 s in 1 attempts, check 245 s

The ECO route went from 262 violations after its first pass to none in its seventh
iteration (262, 94, 88, 2, 1, 1, 0) and took 30.9 minutes (peak 22.2 GB). One round was
enough: its own extraction read setup +4.6 ps at SS and hold +9.7 ps at FF, and sign-off
read the same (below).

Recovery
========

``make recover`` on the ECO database, with its own extraction at each pass:

.. code-block:: text

   recover: closed database
   recover:   slow    setup     4.64 ps (TNS      0.00)  hold    14.28 ps (TNS     0.00)
   recover:   fast    setup   201.96 ps (TNS      0.00)  hold     9.75 ps (TNS     0.00)
   recover: recovered database
   recover:   slow    setup     4.65 ps (TNS      0.00)  hold    23.86 ps (TNS     0.00)
   recover:   fast    setup   199.82 ps (TNS      0.00)  hold     9.94 ps (TNS     0.00)
   recover: standard cell leakage at TT 12.671 uW before, 7.652 uW after, 5.019 uW recovered (39.6%)
   recover: 2906 cells swapped from L to R
   recover: 151 cells swapped from SL to R
   recover: 50 cells swapped from SL to L

The cells left LVT or SLVT sit mostly on the drain's scale paths (54, worst setup 4.65 ps),
the accumulator (34) and the pair queue (29), where the setup slack at SS is under 30 ps.

Views and sign-off
==================

``make views`` wrote the GDS, LEF, netlist, the three Liberty models and SPEF files and the
SDC of both modes from the recovered database, and ``make power-sources`` wrote the same
feed points as runs 10 and 11 (168 on ``VDD``, 144 on ``VSS``). The two sign-off runs,
six jobs each, both passed; ``lock`` compared the two locked limits files (0 missing or
changed), and ``record`` compared the figures with ``runs/signoff.csv`` (setup 4.6 against
8.2 ps, hold 9.7 against 9.9 ps, power 77.470 against 77.470 mW, all within the bands).

.. list-table:: Run 12 at sign-off
   :header-rows: 1

   * - Figure
     - Closed (``scd``)
     - Recovered (``scd_recovered``)
   * - Setup at SS / TT / FF, ``func``
     - +4.6 / +142.8 / +202.7 ps
     - +4.6 / +143.0 / +200.6 ps
   * - Setup at SS, ``shift``
     - +2,508 ps
     - +2,490 ps
   * - Hold at SS / TT / FF
     - +14.2 / +12.8 / +9.7 ps
     - +23.9 / +15.5 / +9.9 ps
   * - ``core_clk`` port registers at SS / TT / FF
     - 35.3 / 31.3 / 28.4 ps
     - 35.2 / 31.4 / 28.5 ps
   * - ``reg_clk`` port registers at SS
     - 11.8 ps
     - 11.7 ps
   * - Worst clock pin slew at TT
     - 56.6 ps
     - 56.6 ps
   * - Router violations, kit deck markers judged
     - 0, 0
     - 0, 0
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.61%
     - 1.67% / 1.61%
   * - Power on the workload at TT
     - 77.47 mW (57.06 mW SRAM Liberty)
     - 77.39 mW
   * - Logic cells, RVT / LVT / SLVT (``make targets-recovered``)
     - 61,249: 94.65% / 4.94% / 0.40%
     - 61,249: 99.64% / 0.28% / 0.08%
   * - TT leakage, cells / SRAM Liberty (``make targets-recovered``)
     - 13.096 / 1,289.0 µW
     - 7.699 / 1,289.0 µW

The tree difference of ``make clock-skew`` was 20.5, 3.7 and 6.2 ps at SS, TT and FF. At
``5f5018f`` it counted 507 ``core_clk`` and 102 ``reg_clk`` port registers. The check at
``7d232f7``, which leaves out the reset synchronizers' first stages, read the same figures
on run 12's ECO database with 506 and 101, as sign-off counts.

Release bars
============

``signoff run --release`` ran in the same clone on each database as soon as the
invocation had built it, eight jobs for the closed one and four for the recovered one:

.. code-block:: text

   release_scd: start Fri Dec 25 13:11:01 UTC 2026 at 5f5018f9fc1b6750a166936e8f2e14693c207f54
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_scd: rc 0 after 1182 s, end Fri Dec 25 13:30:43 UTC 2026
   release_recovered: start Fri Dec 25 13:25:10 UTC 2026 at 5f5018f9fc1b6750a166936e8f2e14693c207f54
   SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release_recovered: rc 0 after 2208 s, end Fri Dec 25 14:01:58 UTC 2026

The two surviving mutants are those of runs 10 and 11: ``u_mac_array.resolve_slot[3]``
stuck at 0 and ``u_accumulator.slot_start`` stuck at 1 (29 of 30 and 19 of 20 caught).

Time
====

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Elapsed
   * - ``make signoff`` (every stage, both sign-off runs and the checks)
     - 09:00:15
     - 14:13:21
     - 5 h 13 min
   * - ``signoff run --release signoff/scd.toml``
     - 13:11:01
     - 13:30:43
     - 20 min
   * - ``signoff run --release signoff/scd_recovered.toml``
     - 13:25:10
     - 14:01:58
     - 37 min

The picture in the README (``runs/run12_recovered.png``) is ``make layout-picture`` on run
12's recovered database.
