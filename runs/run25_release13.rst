===============================================
Runs 25 and 26: release 1.3 at both grades
===============================================

Run 25 is ``make signoff`` (1.06 GHz) and run 26 ``make signoff-fast`` (1.2 GHz), each on a
clean clone of ``f2a34a3`` at seven threads (``NUM_CORES=7`` on the command line), under
``env -i`` with an empty ``HOME``, started side by side at 14:32. A folder beside each
clone is linked to the specification's lock folder. At 14:41, during global placement, both
clones were fast-forwarded to ``cb4fa58``, which changes only ``tb/scd_tb.sv`` (the three
new tests), so that the invocations' own sign-off runs use the final testbench; the flow
reads no file of ``tb/``. A watcher starts ``signoff run --release --record`` on each
database as soon as its GDS is written, because the cell area, power and slack of release
1.3 move beyond the 2% of the rows in ``runs/signoff.csv``.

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


State of the runs
=================

Each ECO round's first extraction left a few misses: at 1.06 GHz hold at every corner (-8.5
ps at FF, -12.6 ps in all) and two slew misses, at 1.2 GHz one slew miss, and the round's
repair cleared them on its own estimate. Run 26's first ECO route stopped on ``DRT-1231``
(``u_mac_array.issue_feature[90]/D`` without an access point), and the stage routed again
with those nets' wires destroyed, as it is written to do. The ECO routes, the recovery, the
views, the invocations' own sign-off runs and the ``--release --record`` runs had not ended
when this record was written, so nothing here is signed off, and ``runs/signoff.csv`` still
holds the rows of runs 20 and 14.

