==========================================================
Run 16: the spare-cell base, 1.06 GHz grade, through route
==========================================================

Run 16 is the first build of the 1.06 GHz grade with the spare-cell base, stage by stage
in the working checkout at eight threads. It carries four changes against release 1.0:

- 78 spare clusters of 16 RVT cells, placed after global placement (``flow/spare_cells.tcl``)
  and stitched into the chains before detailed placement (``flow/spare_stitch.tcl``).
- The keep-out's M1 and M2 blockages start at the edge rail's top once the grid is built
  (``flow/pdn_check.tcl``, review row S10).
- The tree step chooses the ``reg_clk`` root chain from tree means measured in a fresh
  session by ``scripts/clock_skew.tcl``.
- Each SRAM clock pin gets a leaf buffer of its own, the leaf driver's master on the leaf
  driver's input net.

The run started before three later commits, so it differs from the flow that release 1.2
will build in these points, each of which the later commits settle:

- The spare flops took their clocks from the global placement without the ports, and kept
  them. One ``reg_clk`` spare (``spare_c55_dff1``) then drove its chain 69.4 µm to the
  nearest register interface flop. The flow now picks the clocks again before detailed
  placement (``b08d73a``), and the 1.2 GHz grade's first build stitched every spare within
  29.6 µm.
- The spare gates' supply pins were left open, because ``global_connect`` passes over
  ``dont_touch`` cells (ODB-0383). They were tied by a scratch script on the global-route
  database before detailed routing, and the flow now ties them before holding the cells
  (``c554a14``).
- The restitch after the tree still removed its scan buffers in handle order
  (``runs/run15_route_repeat.rst``, fixed in ``2cb379f``).

Failed attempts
===============

Four placements stopped before this one, each on a spare cell:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Failure
     - Fix
   * - Spare flops ``dont_touch`` from the start
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _03319_`` in the
       timing-driven global placement, after ``ODB-1211 Load pin 'spare_c20_dff0/SI' is
       dont_touch``
     - The flops are never ``dont_touch``; only the gates and ties are
   * - Spare flops stitched by location at global placement
     - ``DPL-0033``: ``spare_c68_dff1`` and ``spare_c71_dff1`` sized up to ``SDFHx2`` and
       overlapping their neighbours. Each drove a flop that the next placement pulled 55 to
       82 µm away (output registers, drawn to their pins)
     - Spares join the chains just before detailed placement, each ahead of the nearest
       design flop of its clock
   * - The same with the chain's end kept off spares
     - The same two flops sized up: the rule kept them off the chain's end, but not off long
       hops
     - As above
   * - Spares ahead of the nearest design flop at global placement, port registers passed
       over
     - The same two flops, whose nearest flops (``u_drain.slot_bytes``) also moved 82 µm
     - As above

Spare cells
===========

``make spare-check`` on the placed database and on the tree (excerpt, tree):

.. code-block:: text

   spare_check: spare cells                                            1248                 at least 618 PASS
   spare_check: spare flops                                             156                  at least 64 PASS
   spare_check: largest distance, cell to spare flop, um              18.41                 at most 20.0 PASS
   spare_check: largest distance, flop to own-clock spare, um         18.63                 at most 20.0 PASS
   spare_check: PASS 1248 spares in 78 clusters, 156 flops, every logic cell within 20.0 um of one and every design flop within 20.0 um of one on its clock

131 spare flops are on ``core_clk`` and 25 on ``reg_clk``. ``make targets`` on the global
placement gives the logic without spares as 55,627 cells, 100% RVT, 5.807 µW at TT, and
the spares as 1,248 cells, 161.5 µm², 0.156 µW.

Clock tree
==========

The tree step measured each candidate chain in a fresh session (``FLW-0604``) and chose
five ``BUFx4`` cells:

.. code-block:: text

   [INFO FLW-0604] Corner slow: core_clk mean 445.2, reg_clk mean 436.6, difference 8.6
   [INFO FLW-0604] Corner typical: core_clk mean 320.3, reg_clk mean 304.5, difference 15.8
   [INFO FLW-0604] Corner fast: core_clk mean 248.9, reg_clk mean 229.0, difference 19.9
   [INFO FLW-0605] Delayed reg_clk by 5 BUFx4_ASAP7_75t_R, worst tree difference 19.9 ps

On the global routes ``make clock-skew`` read the tree means 7.8 ps apart at SS, 15.6 at
TT and 19.6 at FF (release 1.0 signed off at 20.5, 3.7 and 6.2), and the ``core_clk``
port registers 33.6 ps from the mean at SS against 47.15.

Each SRAM's clock pin is on a ``BUFx8`` of its own (``FLW-0603``). On the global routes at
TT, the worst register clock pin slew is 41.5 ps (the drain's clock gate, on the root net),
and the SRAM clock pins read 29.6 to 31.9 ps. Release 1.0's global routes read 61.5 ps on
the worst register pin, on the leaf of ``u_psum[2]``, whose SRAM pin read 74.5 ps there.

Slack by stage
==============

``scripts/stage_slack.tcl`` in the ``func`` mode, beside release 1.0's databases measured
the same way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF / SS (ps)
     - Release 1.0 setup (ps)
     - Release 1.0 hold FF / SS (ps)
   * - Placement (``3_place``)
     - +6.1
     - -4.9 / +31.9
     - -18.3
     - -5.1 / +31.5
   * - Clock tree (``4_cts``)
     - +2.2
     - -1.2 / -10.4
     - -24.3
     - +8.6 / +21.1
   * - Global routing (``5_1_grt``)
     - +20.2
     - +7.5 / +12.1
     - -8.2
     - +9.9 / +26.1

The hold miss after the tree is ``scan_in[0]`` into chain 0's first flop (-10.6 ps at SS).
The port budgets follow the tree's mean arrival, and the repair after the tree timed this
path in its own session, whose placement estimate puts the ``core_clk`` mean about 20 ps
later than the fresh session that measures it here, so it saw that much more hold. The
repair on the global routes clears it.

Detailed routing
================

The detailed route ended with no violation after seven iterations, in 1 h 6 min at a peak
of 23.9 GB. Release 1.0's route of the same grade (run 12) kept two M3 shorts at the
keep-out's edge through all 64 iterations, which only the ECO route cleared:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - Last
   * - Run 16
     - 15,721
     - 1,647
     - 1,064
     - 19
     - 2
     - 2
     - 0
     - 0 (iteration 6)
   * - Run 12
     - 15,487
     - 1,722
     - 1,182
     - 30
     - 5
     - 5
     - 2
     - 2 (iteration 63)

With the keep-out's M1 and M2 blockages on the edge rail, no M2 track remains free under
the M3 blockage, so the router no longer drops vias there (review row S10).

On the routed database, extracted, before the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16, routed
     - Release 1.0, signed off
   * - Setup WNS at SS (``stage_slack``)
     - +18.1 ps
     - +4.6 ps
   * - Hold WNS at FF / SS
     - -5.6 / -11.9 ps, for the ECO stage to repair
     - +9.7 / +14.2 ps after its ECO stage
   * - Tree means, ``core_clk`` minus ``reg_clk``, at SS / TT / FF (``make clock-skew``)
     - +10.1 / +15.5 / +17.9 ps
     - 20.5 / 3.7 / 6.2 ps
   * - ``core_clk`` port registers from the mean at SS
     - 30.4 ps
     - 35.3 ps
   * - Worst clock pin slew at TT
     - 35.6 ps (the drain's clock gate on the root net); SRAM pins 29.4 to 30.8 ps
     - 56.6 ps (a flop on ``u_psum[2]``'s leaf)

The clock pin slew is measured on the extraction at TT by a scratch script of the same
form as sign-off's figure, not by sign-off itself, which has not yet run on this database.

ECO stage
=========

One ECO round repaired the hold misses and 34 slew misses on the extraction and routed
again. Its route ended with no violation in one attempt, and its own extraction read:

.. code-block:: text

   eco round 1: setup WNS 17.9 TNS 0.0 ps slow (typical 152.4, fast 206.0), hold WNS 8.6 ps fast (typical 14.9, slow 17.4) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route
   eco round 1: repair 377 s, route 2341 s in 1 attempts, check 255 s

Release 1.0's ECO round read setup +4.6 ps and hold +9.7 ps.

Sign-off of the closed database
===============================

``signoff run signoff/scd.toml`` on the ECO stage's database, in the working checkout with
the configurations of ``c330e15`` (no entry added for the spares):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  ir           2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1605 s
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 16, closed
     - Release 1.0, closed
   * - Setup at SS / TT / FF in ``func`` (ps)
     - +17.9 / +152.6 / +205.7
     - +4.6 / +142.8 / +202.7
   * - Hold at SS / TT / FF (ps)
     - +17.3 / +14.9 / +8.6
     - +14.2 / +12.8 / +9.7
   * - Tree means, ``core_clk`` minus ``reg_clk``, at SS / TT / FF (ps)
     - 15.2 / 17.9 / 19.0
     - 20.5 / 3.7 / 6.2
   * - ``core_clk`` port registers from the mean at SS (ps, limit 47.15)
     - 31.0
     - 35.3
   * - Worst clock pin slew at TT (ps, limit 60)
     - 25.8
     - 56.6
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.62%
     - 1.67% / 1.61%
   * - Power on the workload at TT
     - 78.14 mW
     - 77.47 mW
   * - Placed cells
     - 62,325
     - 61,249
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Sign-off needs no entry for the spares: ``structure`` passes with the tied spare gates and
``equiv`` with the 156 spare flops, which it does not count among the 8,541 registers
(review row P6). Its ``reg_clk`` port register count takes in ``spare_c43_dff1``, the
first flop of chain 7, whose scan input comes from ``scan_in[7]``. The recovery swapped
3,014 LVT and 145 SLVT cells to RVT and 31 SLVT cells to LVT, taking cell leakage at TT from
12.379 to 7.826 µW. ``signoff run signoff/scd_recovered.toml`` on the recovered database gave **SIGNOFF PASS**
(30 passed; ``frozen`` 0 changes), with setup +8.7 / +152.4 / +205.9 ps at SS / TT / FF,
hold +20.8 / +15.2 / +8.6 ps, clock pin slew 25.7 ps, IR drop 1.67% / 1.62% and 78.05 mW.
Neither is the release run: the release run of ``make signoff`` from a clean checkout has
not been started.

Vt mix and leakage
==================

``make targets-recovered`` on run 16's closed and recovered databases, beside the releases
(logic cells without the spares, which are counted apart):

.. code-block:: text

   targets: figure                            closed     recovered        closed     recovered        closed     recovered
   targets: Logic cells, no spares            61,249        61,249        62,010        62,010        61,077        61,077
   targets: RVT (% of logic cells)             94.65         99.64         97.76         99.07         94.54         99.72
   targets: SLVT (%)                            0.40          0.08          0.01          0.00          0.39          0.10
   targets: Cell leakage at TT (uW)           13.096         7.699         8.859         7.727        12.638         7.712
   targets: Total leakage at TT (uW)        1302.096      1296.698      1297.859      1296.727      1301.638      1296.712
   targets: Spare cells                            -             -             -             -         1,248         1,248
   targets: Spare leakage at TT (uW)               -             -             -             -         0.156         0.156

The first two column pairs are releases 1.0 and 1.1, the third run 16. ``make spare-check``
passed on both databases (18.41 µm from a logic cell and 18.63 µm from a design flop to the
nearest spare flop of its clock), and ``make views`` wrote ``scd_spares.csv`` with all
1,248 spares.

Paths named by the release 1.1 review
=====================================

An OpenSTA session on the closed database with its extraction at SS, in the ``func`` mode
(the same worst slack as sign-off, +17.9 ps on ``u_pair_queue.entry[1][221]``), gives:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup slack at SS
   * - ``feat_ready`` to the drain's feature bits (``u_drain.feat_data[127]``)
     - +48.3 ps
   * - ``u_csr`` to ``u_drain`` (``u_drain.u_lane[0].shifted_byte[7]``)
     - +56.3 ps

These are the 1.06 GHz grade's. The review asked for them at 1.2 GHz, whose build has not
reached sign-off.
