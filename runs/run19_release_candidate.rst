=================================================
Run 19: release candidate of the 1.06 GHz grade
=================================================

Run 19 is one ``make signoff`` on a clean clone of ``248d35b`` at eight threads with an
empty ``HOME``, the first build of the 1.06 GHz grade with the whole spare-cell base
(``b08d73a``, ``c554a14``, ``2cb379f`` and ``95eeec9`` included). A folder beside the clone
was linked to the specification's lock folder, and ``signoff run --release`` ran on each
database as soon as the invocation had built it. The clone was not changed during the run.

The invocation ended with status 2 at 18:33:01, after 17,650 s (4 h 54 min), so it is not a
release. Both ``--release`` runs passed, and two checks of the invocation failed:

.. code-block:: text

   release_scd: SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_recovered: SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL scd (not signed off): 28 passed; failed: routing
   SIGNOFF PASS scd_recovered: 30 passed
   clock_skew: slow          422.5      471.2      -48.8     47.2 FAIL
   scan_shift, reset_xcheck, targets, view_figures, spare_check on both databases: PASS

- ``routing`` of the closed configuration: ``openroad exited with -9`` in its tile 17. The
  kernel's OOM killer ended it (7.1 GB), while four sign-off runs shared the machine with
  two global-route experiments of run 18 (about 7 GB). The ``--release`` run of the same
  configuration on the same database passed ``routing`` (5 of 5).
- The project's ``make clock-skew``: the ``reg_clk`` tree mean is 48.8 ps after the
  ``core_clk`` mean at SS, against 5% of the period (47.2 ps). TT and FF pass (26.1 and
  13.7 ps).

Tree means
==========

The tree step chose seven root buffers for ``reg_clk`` at -20.2, -3.4 and +5.7 ps at SS, TT
and FF in a fresh session (six gave +11.3, +18.4 and +21.9). On the global routes the gate
balance then hung the drain's clock gate one level up, which brought the worst port
register from 49.6 to 37.9 ps, inside the limit of 47.15 ps, and the ``core_clk`` mean at SS
moved from 473.9 ps at the tree step to 422.5 ps routed, while the ``reg_clk`` mean moved from
494.0 to 471.2 ps. Nothing balances the two trees after the tree step. Run 16, whose tree
step had no clock buffer move and whose gate stayed, ended at 10.1 ps routed.

Stages
======

.. list-table:: Slack of run 19, ``func`` mode (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
   * - Global routes, before their repair
     - -169.5
     - -25.9
   * - Global routes, after the repair
     - +11.1
     - +2.1
   * - Detailed route (extracted, ECO round 1 before repair)
     - -28.1
     - -0.3 at FF, -7.5 at SS
   * - ECO round 1 (its extraction)
     - +21.4
     - +10.0 at FF
   * - Sign-off, closed
     - +21.4
     - +10.6 / +13.7 / +9.9 at SS / TT / FF
   * - Sign-off, recovered
     - +7.7
     - +24.5 / +16.4 / +10.1

The detailed route lost 39 ps against the global routes on 12 endpoints, the worst in the
drain's ``shifted_byte`` registers, which the ECO round's Vt swaps and sizing recovered. The
detailed route ended with 0 violations, and so did the ECO route (one attempt, 38 min).

.. list-table:: Sign-off figures of run 19 (closed / recovered)
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, DRC
     - 0, 0
   * - Clock pin slew (sign-off)
     - 34.1 ps
   * - Port registers from the ``core_clk`` mean at SS / TT / FF
     - 30.9 / 30.7 / 29.8 ps (limit 47.2)
   * - IR drop
     - 1.68% / 1.68%
   * - Power
     - 78.13 / 78.04 mW
   * - Cell area, placed cells
     - 8,456 um2, 62,121
   * - Standard cell leakage at TT
     - 12.196 uW, 7.753 uW after recovery (36.4%)
   * - Vt mix
     - RVT 94.53% SLVT 0.36% / RVT 99.71% SLVT 0.11%
   * - Spare check, both databases
     - 1,248 spares, 156 flops, 18.41 um to a spare flop, 17.98 um to one on the own clock

.. list-table:: Stage times of run 19 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Global placement
     - 9 min 32 s
     - 1.7 GB
   * - Clock tree
     - 19 min 19 s
     - 2.1 GB
   * - Global routing with the balances and repair
     - 48 min 55 s
     - 3.0 GB
   * - Detailed routing
     - 68 min 42 s
     - 23.8 GB

Review findings of release 1.1
==============================

Timed at SS on the closed database with its extraction (``func.sdc``): the worst path from
``feat_ready`` into the drain's feature register has +39.8 ps (``feat_data[35]``; run 16:
+48.3 ps), and the worst path from ``u_csr`` into ``u_drain`` is the design's worst path,
+21.4 ps into ``u_lane[0].shifted_byte[1]`` (run 16: +56.3 ps).

Open
====

- The tree means need a balance after the gate balance on the global routes.
- Sign-off's routing check runs tiles of about 7 GB. A release run must not share the
  machine with other large jobs while its sign-off runs.
