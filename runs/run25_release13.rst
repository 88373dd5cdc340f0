===============================================
Runs 25 and 26: release 1.3 at both grades
===============================================

Run 25 is ``make signoff`` (1.06 GHz) and run 26 ``make signoff-fast`` (1.2 GHz), each on a
clean clone of ``f2a34a3`` at seven threads (``NUM_CORES=7`` on the command line), under
``env -i`` with an empty ``HOME``, started side by side at 14:32. A folder beside each
clone is linked to the specification's lock folder. At 14:41, during global placement, both
clones were fast-forwarded to ``cb4fa58``, which changes only ``tb/scd_tb.sv`` (the three
new tests), so that the invocations' own sign-off runs use the final testbench; the flow
reads no file of ``tb/``. A watcher runs ``signoff run --record`` and then ``signoff run
--release`` on each database as soon as its GDS is written, because the cell area, power and
slack of release 1.3 move beyond the 2% of the rows in ``runs/signoff.csv``. Before sign-off
both clones were fast-forwarded again, to ``55f9a67`` (see Sign-off).

A first pair of runs from ``9bad53c`` (pair queue of eight) was stopped in global placement
at 14:31: CI on the same commit had failed ``check-floorplan`` with a starting utilization
of 53.20% (52% plus or minus one point). With six entries (``f2a34a3``) run 25's floorplan
reads 52.39%.

What the runs change
====================

The RTL changes of ``5440e59`` (read order), ``9bad53c`` and ``f2a34a3`` (hash masks, pair
queue of six), the shift mode's timing of ``scan_en`` (``b3c90e7``) and the edge row under
the keep-out (``b8bd564``). The power-grid hook printed, at both grades:

.. code-block:: text

   [INFO FLW-0404] M1 and M2 blockages of the keep-out start at the edge rail's top, 114.759 um.
   [INFO FLW-0407] Edge row under the keep-out ends at 182.034 um, 3 taps removed.

Before the change the row ``ROW_416_2`` ran from 34.776 to 227.016 um, and the ``VDD`` rail
along its north edge (y 114.75 um) had M2 to M5 via stacks only west of x 180.8 um
(``pdngen`` leaves out the ones east of the keep-out's west edge, whose M3 and M4 pads would
enter the blockages). The ``VSS`` rail along its south edge has via stacks every 5.4 um to
the core's east edge.

Stages
======

.. list-table:: Slack of runs 25 and 26, ``func`` mode (ps), from the flow's logs
   :header-rows: 1

   * - Stage
     - Run 25, 1.06 GHz, setup at SS / hold
     - Run 26, 1.2 GHz, setup at SS / hold
   * - After the tree step's repairs (placement estimate)
     - +1.0 / +10.0, 3,482 hold buffers
     - -3.2 / +10.0, 3,431 hold buffers
   * - Global routes, before their repair
     - -124.3 / -8.3
     - -159.8 / -11.3
   * - Global routes, after the input leaf delays
     - -83.6 / -9.4
     - -124.7 / -10.6
   * - Global routes, end of the stage
     - +20.2 / +9.3 (182 hold buffers)
     - +1.0 / +10.0 (62 hold buffers)
   * - Detailed route, extracted (ECO round 1 before repair)
     - +15.1 / -8.5 at FF, 2 slew misses
     - +9.3 / +3.3 at FF, 1 slew miss
   * - ECO round 1 after repair, on the changed nets
     - +15.1 / +10.1, clean
     - +9.3 / +10.0, clean

Neither global route overflowed. The leaf balance on the global routes took the worst
``core_clk`` port register from 51.6 to 39.3 ps at 1.06 GHz (limit 47.15) and from 45.2 to
31.9 ps at 1.2 GHz (limit 41.65), and the ``reg_clk`` root chain ended with a worst
tree-mean difference of 20.5 and 15.9 ps. The detailed routes took seven iterations each,
ending with 0 violations (run 25: 15,262, 1,591, 1,115, 36, 7, 7, 0; run 26: 15,260, 1,461,
972, 44, 7, 7, 0), in 63 and 61 minutes at up to 24 GB each while they overlapped.

The global-route stage of run 26 ends at +1.0 ps, against -1.1 ps in run 21 with the RTL of
``0f8c189``. Its worst paths are still those of ``feat_ready`` into the drain's feature
register. At placement, before any repair, the new pair queue's load enables were among the
worst paths at 1.2 GHz (``u_pair_queue`` -67.6 ps from a bank's probe result through the
hit decision to 143 flops an entry, ideal clocks); the repairs after the tree closed them.

The shift mode on run 25's tree database (ideal clocks, placement parasitics, ``make
scan-en-timing`` at ``876734a``): every one of the 8,985 scan flops' and 2 clock gates' ``SE``
pins is reached from ``scan_en`` for setup and hold, at +2,558.8 ps and +45.3 ps.


ECO, recovery and views
=======================

Each ECO round's first extraction left a few misses: at 1.06 GHz hold at every corner (-8.5
ps at FF, -12.6 ps in all) and two slew misses, at 1.2 GHz one slew miss. One round cleared
them at both grades:

.. code-block:: text

   run 25: eco round 1: setup WNS 14.7 TNS 0.0 ps slow (typical 126.7, fast 189.2), hold WNS 8.4 ps fast (typical 15.6, slow 13.6) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   run 25: eco round 1: repair 280 s, route 1939 s in 1 attempts, check 215 s
   run 26: eco round 1: route attempt 1 stopped at pins without access: u_mac_array.issue_feature\[90\]$_DFFE_PP_/D
   run 26: eco round 1: setup WNS 8.6 TNS 0.0 ps slow (typical 126.4, fast 182.0), hold WNS 8.5 ps fast (typical 18.8, slow 26.0) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   run 26: eco round 1: repair 303 s, route 3765 s in 2 attempts, check 218 s

The recovery swapped 3,035 LVT and 197 SLVT cells to RVT at 1.06 GHz (cell leakage at TT
13.41 to 7.54 uW, setup at SS +14.7 to +5.1 ps) and 989 LVT cells to RVT at 1.2 GHz (9.68
to 8.53 uW, +8.7 to +5.2 ps). Both invocations wrote the views.

Sign-off
========

The watcher first started ``signoff run --release --record`` on run 25's closed database,
which sign-off refuses ("CI and releases compare figures with the record; write it in a run
of your own"), so each database got a ``--record`` run and then a ``--release`` run, at four
jobs each. The ``--record`` runs passed every check on all four databases but one:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.stage[0] (core_clk), reg_rst_n (asynchronous) to u_reg_reset.stage[0] (core_clk).

With ``scan_en`` free in the shift mode, a capture with ``scan_en`` low lets each reset pin
reach its synchronizer's first stage, which the reset entry of ``signoff/scd_common.toml``
listed for ``func`` only. ``55f9a67`` lists the same two synchronizers for ``shift``. With
it, ``signoff run --only crossings`` passed on all four databases (6 of 6 items), and both
clones were fast-forwarded to ``55f9a67`` at 19:28, before their ``--release`` runs
started; the ``--record`` runs had read the configuration before that.

.. list-table:: Sign-off figures of the ``--record`` runs
   :header-rows: 1

   * - Figure
     - 1.06 GHz closed
     - 1.06 GHz recovered
     - 1.2 GHz closed
     - 1.2 GHz recovered
   * - ``--record`` run
     - all checks pass but ``crossings``
     - all checks pass but ``crossings``
     - all checks pass but ``crossings``
     - all checks pass but ``crossings``
   * - Setup at SS / TT / FF, func (ps)
     - +15.8/+127.6/+189.6
     - +5.1/+126.8/+189.3
     - +9.6/+125.3/+182.1
     - +5.3/+125.4/+182.0
   * - Setup at SS, shift (ps)
     - +2141.5
     - +2049.8
     - +2036.9
     - +2037.7
   * - Hold at SS / TT / FF (ps)
     - +14.4/+15.6/+8.4
     - +26.3/+17.4/+8.4
     - +26.0/+18.6/+8.5
     - +25.6/+18.5/+8.6
   * - IR drop (%)
     - 1.67
     - 1.67
     - 1.88
     - 1.88
   * - Clock pin slew (ps)
     - 24.7
     - 24.7
     - 22.7
     - 22.6
   * - Cell area (um2)
     - 8,626.9
     - 8,626.9
     - 8,771.3
     - 8,771.3
   * - Placed cells
     - 63,129
     - 63,129
     - 64,384
     - 64,384
   * - Power at TT (mW)
     - 80.57
     - 80.47
     - 91.29
     - 91.23
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The ``VDD`` drop at 1.2 GHz is 1.88%, at the hash bank SRAMs as in release 1.1; at the
keep-out's south-east corner, where run 24 read 2.08%, the worst instance now reads 0.52%
(``VDD.voltage.csv`` of the 1.2 GHz ``--record`` run). The worst shift-mode paths are those
from ``scan_en`` to the clock gates' test enables (+2,141.5 ps at 1.06 GHz, +2,036.9 ps at
1.2 GHz).

The ``--release`` runs, with the configuration of ``55f9a67``:

.. code-block:: text

   1.06 GHz closed: SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   1.06 GHz recovered: SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   1.2 GHz closed: SIGNOFF PASS scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   1.2 GHz recovered: SIGNOFF PASS scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults



Both invocations' own sign-off runs had read the configuration without that entry. Run 25's
ended ``SIGNOFF FAIL scd: 28 passed; failed: crossings`` and ``SIGNOFF FAIL scd_recovered:
28 passed; failed: crossings, record`` (the recovered database's row was not yet recorded
when it was judged), and the invocation ended with status 2 after all its project checks
had passed. At 19:17 six sign-off runs shared the machine with 27 GB of 31 swapped out, so
run 26's own two sign-off runs were stopped to free memory. The signal also ended the
invocation's recipe, so run 26 ended with status 2 in its first project check; its project
checks were then run one by one in the same clone (``scan-shift``, ``scan-en-timing``,
``reset-xcheck``, ``targets-recovered``, ``clock-skew``, ``view-figures``,
``scan-reorder-faults`` and ``spare-check`` on both databases), and all passed.
