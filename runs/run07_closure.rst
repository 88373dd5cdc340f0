==================================================
Runs 7 and 8: closure, class by class
==================================================

Run 6 signed off OPEN. Its routed database missed setup by 210 ps before the ECO stage,
hold by 11.2 ps at FF after it, 16 data pins broke the slew limit, one clock pin had
92.7 ps of slew and the ``core_clk`` port registers lay up to 55.4 ps from their mean.
Runs 7 and 8 take these classes at their causes. Each fix was tried first on run 6's
databases, then in a new build. Neither run has reached sign-off yet. The figures of each
class below name the database that gave them.

.. image:: run08_global_route.png
   :width: 600

The picture shows run 8 at global routing: the hash column on the west, the weight pair
and the two partial-sum pairs, the keep-out in the north-east, and the coordinate output
queue (``u_hash_unit``, brown) in channel D below the keep-out.

How they ran
============

Run 7 is ``make signoff`` on a clean clone. It was started three times. At commit
``b7331db`` the global placer stopped on the fence of the coordinate queue; at ``050c49b``
the queue script read ``MACRO_PLACE_HALO``, which the placement stage does not carry; at
``b97ce9b`` it ran through synthesis, placement, the tree and global routing, and was
stopped 24 minutes into detailed routing, because a second detailed route on the machine
left 7 GB free and its port skew already needed the next fix.

Run 8 reuses run 7's placement in the working checkout and rebuilds the tree at commit
``1b28f55`` and global routing at ``bf9d694``. Its first global-route attempt stopped with
EST-0104 when a leaf delay buffer went in after other edits; the estimate is now made
again before it. Detailed routing took 68.7 minutes (22.9 GB) and left one violation, an M3
short of ``net4919`` into the keep-out's obstruction at its south edge, as in run 6, which
the ECO stage routes again. The flow's final report then ran; the ECO stage has not.

Routing entry
=============

Nothing repaired between the tree and detailed routing, so run 6 entered detailed routing
186.5 ps short on global-route parasitics, with long nets such as a NOR2x1 in
``u_drain.u_lane[1]`` at a 352 ps slew into 22 fF. ``flow/global_route_repair.tcl`` now
reads the constraints again on the routed tree, repairs slew and capacitance with a 10%
margin, setup with a 20 ps margin and hold with the flow's 10 ps, rerouting the changed
nets after each step.

.. code-block:: text

   grt_repair: before repair           worst slack max -186.53   (run 6's global routes)
   [INFO RSZ-0034] Found 55 slew violations.
   grt_repair: after design repair     worst slack max -127.18
   grt_repair: after timing repair     worst slack max 19.13     worst slack min -2.82

.. list-table:: Setup (SS) and hold (FF) in the flow's own view, ps
   :header-rows: 1

   * - Stage
     - Run 6
     - Run 7
     - Run 8
   * - Tree, after repair (placement estimate)
     - +0.0 / +10.0
     - +4.1 / +10.0
     - +2.4 / +10.0
   * - Global routing, before repair
     - -186.5 / -2.9
     - -141.5 / -51.4
     - -182.8 / -12.9
   * - Global routing, after repair
     - not repaired
     - +20.1 / +8.8
     - +6.9 / +9.9
   * - Detailed routing, extracted
     - -210.1 / -6.4
     - stopped
     - +1.7 / -1.3
   * - ECO stage, at sign-off
     - +5.4 / -11.2
     - \-
     - \-

No slew, capacitance or fanout violation is left after run 7's and run 8's global-route
repair, and global routing has no overflow (17.31% of the resources in run 7, 17.37% in run 8). Run 8's
setup repair ended at +6.9 ps, 13 ps short of its 20 ps margin.

The coordinate output queue of review row S7 now sits in channel D. A placement region was
tried first, and the global placer diverged, because it counted the keep-out's blockage
inside the 198 µm² region:

.. code-block:: text

   [INFO GPL-0015] Region area:                   198.463 um^2
   [INFO GPL-0017] Fixed instances area:         1676.029 um^2
   [INFO GPL-0019] Utilization:                    -4.287 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

``flow/coord_queue.tcl`` instead sets the queue's 193 registers on legal sites in channel D
after the first global placement and holds them FIRM until the tree.

Hold and data slew after the ECO stage
======================================

The ECO stage of run 6 met hold on its own estimate and missed it by 11.2 ps at FF on
``wd_in[115]`` and ``wd_in[121]`` of ``u_psum[3]``. ``repair_design`` had buffered the QN
outputs of ``u_accumulator.row[15][19]`` and ``row[15][25]``, but with no parasitics
estimated each flop's QN kept the extracted 18.8 fF of its old net, so the repair timed
QN at 72.0 ps where sign-off measures 37.9 ps with 1.5 fF, and the data arrived 26 ps
earlier than the repair assumed. The stage now estimates the changed nets from placement,
and repairs in rounds, each extracted again with RCX and timed at the three corners.

.. list-table:: ECO rounds on run 6's routed database (ps)
   :header-rows: 1

   * - Round
     - Setup SS, repair's estimate
     - Setup SS, extracted
     - Hold FF / TT / SS, extracted
     - Slew pins
   * - Before
     - \-
     - -210.1
     - -6.4 / 2.7 / 7.0
     - 254
   * - 1
     - +0.4
     - -50.8
     - +4.9 / 14.4 / 20.8
     - 16
   * - 2
     - +2.4
     - -24.1
     - +9.4 / 15.7 / 21.6
     - 2

Sign-off of round 2 (``--only slack,electrical,clocks``) gave setup -24.077 ps, hold
+9.395 ps at FF and +15.543 ps at TT, and the same 2 slew pins, within 0.2 ps of the
stage's own figures. Hold passes. The setup does not settle, because the nets that repair
rebuilds come out longer when routed than their estimate; a third round was not run. Run 6
entered the ECO stage 210 ps short, and runs 7 and 8 enter it met, so the rounds have not
been seen on the database they were built for.

Run 8's routed database entered the stage with setup met and hold 1.3 ps short at FF on
``wd_in[110]`` of ``u_psum[3]``. Round 1 inserted 13 hold buffers and read hold +10.0 ps on
its estimate, and after routing and extraction the same endpoint missed by the same 1.3 ps.
None of the 13 buffers was on its path. Timed again in a session of its own, the path
before and after ``repair_timing -hold`` differs only in the launching flop's QN net:

.. code-block:: text

   before repair  9.2 fF  65.8 ps slew  59.1 ps  row[15][14]/QN    slack  -1.3
   after repair  12.6 fF  86.3 ps slew  67.6 ps  row[15][14]/QN    slack +10.2

The repair tried a move on that net and undid it, and the net kept the placement estimate
of the undone move in place of its extraction, so the repair counted 11.5 ps of delay that
the layout does not have. Two more changes followed. A round now ends the stage once every
corner's extracted setup and hold reach 1 ps, since the 10 ps repair margin itself was
taken back by routing and would run every round. Each round also records its hold misses on
the extraction, with the cells and nets of each path, and after repair puts one BUFx2 ahead
of every endpoint whose path repair left unchanged, because the extraction still holds for
such a path whatever the estimate says.

.. list-table:: ECO rounds on run 8's routed database (ps)
   :header-rows: 1

   * - Round
     - Hold misses delayed directly
     - Setup SS / TT / FF, extracted
     - Hold FF / TT / SS, extracted
     - Slew pins
     - Router violations
   * - Before
     - \-
     - +1.7 / 144.1 / 200.3
     - -1.3 / 1.6 / 0.3
     - 0
     - 1
   * - 1
     - (not yet in the stage)
     - +2.0 / 143.5 / 199.8
     - -1.3 / 11.6 / 12.5
     - 0
     - 0
   * - 2
     - ``wd_in[110]`` (-1.3), ``wd_in[100]`` (+8.9)
     - +1.9 / 143.9 / 200.2
     - +10.1 / 11.4 / 12.2
     - 0
     - 0

Round 1 ran in ``make eco`` at commit ``9ec07ae``; its check was run again by hand at
``b7c55d1``, because the stage stopped on the new floor setting that the running make did not
pass. Round 2 ran by hand at ``5562697`` through the stage's own scripts (``flow/eco.tcl``,
``eco_route.tcl``, ``eco_check.tcl``). Each round's
detailed route took about 35 minutes, 15 of them in the first pass.

Port skew
=========

The tree builder hangs both clock gates on a tree of their own, one level-1 buffer below
the root, while the free registers hang from the root net. ``flow/clock_gate_balance.tcl``
tries each gate on every net up to the tree's root buffer and keeps the one where the port
register farthest from the ``core_clk`` mean is nearest. On placement estimates this
misjudges the routed tree: run 6's drain registers read +18.6 ps there and its port
registers 55.4 ps at sign-off. The global routes came within 4 ps of sign-off (51.9 ps on
run 6's global routes, read by ``make clock-skew SKEW_SPEF=global_route``), so the balance
runs again after global routing, where it took run 6's worst port register from 51.9 to
35.4 ps by hanging the drain's gate on the root net.

Run 7's tree, with the queue now in channel D, put the drain's output register 119.9 ps
after the mean at SS on its global routes. Its leaf buffer hangs 73 µm from its level-5
branch buffer, and the leaf stage takes 143.3 ps. The balance therefore also moves the
leaf buffers of the farthest port registers, a late one up the tree and an early one behind
a BUFx4.

.. list-table:: Worst core_clk port register from the mean at SS (ps, limit 47.2)
   :header-rows: 1

   * - Attempt
     - Database
     - Result
   * - 1. Gates balanced on placement estimates after the tree
     - Run 7, global routes
     - 119.9
   * - 2. Gates and ten leaves balanced on the global routes
     - Run 8, global routes
     - 80.8 before, 52.7 after
   * - Run 6 for comparison
     - Sign-off
     - 55.4

In run 8 the first move took the drain's leaf from 80.8 ps late to 52.2 ps early (one
level up saves a buffer and the 73 µm wire's stage), and the step never took that leaf
again, so it stayed the worst register. The early ``u_vox_in.capture_data`` leaves, about
40 ps before the mean, were then tried one at a time, and none was kept, because no single
delay changed the worst register.

Attempt 3 keeps a change when the worst register comes nearer the mean, or stays within
0.5 ps while the sum of the port registers' offsets beyond a 30 ps band falls, and it takes
a changed leaf again (up to three times). Before each choice the parasitics are estimated
again, because an undone change left its nets with the change's estimate and the choice
then read stale offsets. It was tried on run 8's ``5_1_grt.odb`` (after that run's own
balance and repair), for ten rounds:

.. code-block:: text

   Port registers of core_clk before leaf balance: worst 52.2 ps, 186.4 ps outside 30 ps
     clkbuf_leaf_213_u_drain.gated_clk (u_drain.feat_data[71]$_DFFE_PP_/CLK -52.2 ps)
       delayed by one buffer: worst port register 34.2 ps, 77.3 ps outside
     ...
     clkbuf_leaf_208_core_clk_regs (u_vox_in.capture_data[122]$_DFF_P_/CLK -41.6 ps)
       delayed by one buffer: worst port register 33.3 ps, 57.1 ps outside

.. list-table:: Attempt 3 on run 8's global routes (ps, limit 47.2)
   :header-rows: 1

   * - Step
     - Worst port register at SS
     - Sum beyond 30 ps
   * - Before
     - 52.2
     - 186.4
   * - Drain leaf delayed by one BUFx4
     - 34.2
     - 77.3
   * - Two ``u_mac_array`` leaves up one level, five input capture leaves delayed
     - 33.3
     - 57.1

The flow now runs up to 16 such rounds at global routing and stops early once the farthest port
register that it may still change is within the band. Each round took about 100 s on four
threads.

Clock slew
==========

``flow/clock_sinks.tcl`` moves every register that the tree builder left on a branch net,
or more than 45 µm from its leaf driver, to the nearest leaf of its own tree. On run 6's
tree it moved 5 registers, ``u_mac_array.issue_feature[127]`` among them (97.5 µm from its
driver, now 40.8 µm); in runs 7 and 8 it moved 2. The clock slew has not been measured on a
routed database since.

Hold buffers and size
=====================

The chains were stitched by location before the tree, so consecutive flops sat on
different leaves and the shift path needed hold buffers. ``flow/scan_reorder.tcl`` now
stitches them again in tree order after the tree. ``make hold-classes`` counts the hold
buffers by the endpoint they serve:

.. list-table::
   :header-rows: 1

   * - Database
     - SRAM inputs
     - Scan SI
     - Input ports
     - Other
     - Total
   * - Run 6, after the tree
     - 2,736
     - 749
     - 1,104
     - 66
     - 4,655
   * - Run 8, after the tree
     - 2,300
     - 17
     - 1,042
     - 58
     - 3,417

The SRAM inputs need the kit's 50 ps of hold. The input ports have an external hold delay
of 0 ps, the specification's, against capture registers clocked near the clock mean, so
they need their buffers too. No class between the clocks needs one. The placed count at
32 lanes is given in the specification, section Cell count.

Leakage recovery
================

``make recover`` was tried on run 6's ECO database: 3,102 swaps took the logic from 94.87%
to 99.81% RVT and the cells' TT leakage from 11.713 to 7.644 µW (1,300.7 to 1,296.6 µW with
the SRAMs). Sign-off of that recovered database passed the frozen check and failed on the
closed database's own misses; its IR-drop check read the stale feed points of the
committed ``signoff/scd_power.toml``, which ``make signoff`` writes again.

Sign-off of run 8
=================

After round 2 the ECO stage's final report, ``make recover``, ``make views``,
``make power-sources`` and ``make signoff-checks`` ran on run 8 in the working checkout
(commit ``5562697``, four sign-off jobs each). Both sign-offs failed.

.. list-table:: Run 8, closed (``eco``) and recovered databases at sign-off
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
     - Run 6, closed
   * - Setup, ``func`` at SS
     - +1.86 ps
     - +1.98 ps (recovery's own timing)
     - +5.4 ps
   * - Hold at FF / TT / SS
     - +9.98 / +11.27 / +12.22 ps
     - +10.11 / +13.61 / +13.61 ps (recovery's own timing)
     - -11.2 ps at FF
   * - Data pins over the slew limit
     - 0
     - 0
     - 16
   * - Worst clock pin slew
     - 57.2 ps (limit 60)
     - passes
     - 92.7 ps
   * - ``core_clk`` port registers from the mean at SS
     - 47.5 ps (limit 47.15): missed
     - 47.4 ps: missed
     - 55.4 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``equiv``
     - 63 registers differ: failed
     - failed
     - passed
   * - Gate-level tests, ``power``, ``ir``
     - every test mismatches on output rows: failed
     - failed
     - passed, IR drop 1.68%
   * - RVT / SLVT share of logic cells
     - 94.71% / 0.32%
     - 99.74% / 0.05%
     - 94.87% / 0.20%
   * - TT leakage, cells (total with SRAMs)
     - 12.578 uW (1,301.6 uW)
     - 7.447 uW (1,296.4 uW)
     - 11.713 uW (1,300.7 uW)

The recovery swapped 2,943 cells from LVT to RVT, 134 from SLVT to RVT and 27 from SLVT
to LVT, and recovered 4.749 uW (39.1%) of the cells' TT leakage. ``make scan-shift``,
``make reset-xcheck`` and ``make view-figures`` passed; ``make clock-skew`` read the same
47.5 ps as sign-off.

Hold, data slew and clock slew, three of run 6's classes, now pass at sign-off. The port
skew misses by 0.36 ps on a tree balanced by attempt 2.

The ``equiv`` check found 63 registers of the drain's lanes (``select_bias`` and
``select_scale`` of ``u_lane[0]`` and ``u_lane[1]``) whose next state differs from the
synthesized netlist, and every gate-level test mismatched on output rows:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 63 of 8541 registers' next states differ from the synthesised
         netlist: u_drain.u_lane[0].select_bias[0], ...
   FAIL  gatesim      14 of 24 items passed
         fail final/test=workload: ... BENCH FAIL row mismatch: got row 0 last 0
         004c0000006c7f007f7f547f00000049, expected row 0 last 0 7f4c2638...

``signoff run --only equiv`` on run 8's stage databases passed up to ``3_place`` and failed
from ``4_cts`` on. The fanin of ``select_bias[0]`` differs between the two in one pin:

.. code-block:: text

   3_place  place5828 BUFx5_ASAP7_75t_L A<-u_drain.feed_pair[1]$_SDFFE_PP0P_/QN
   4_cts    place5828 BUFx5_ASAP7_75t_L A<-u_drain.range_mask[3]$_DFF_P_/QN

``place5828`` is a placement repair buffer on ``feed_pair[1]``, the last flop of a chain,
and it drives the lanes' select logic and the chain's scan output. ``flow/scan_reorder.tcl``
took its input as the chain's tail and hung it on the new last flop, and the lanes' loads
went with it. The step now moves only the scan-only part of the path, the input of the
first cell from which every net up to the port has one sink, or the port itself, and it
stops with FLW-0908 if the source of any functional input, traced back through buffers
and inverters, has changed. The tree stage run again on run 8's placement at commit
``85a791e`` passes ``equiv`` on its ``4_cts`` database. ``make scan-reorder-faults`` builds
the bad input on such a database, one buffer driving chain 0's scan path and a functional
load, and restitches it with the old tail rule:

.. code-block:: text

   shared_tail: u_mac_array.u_lane\[28\].u_mac_lane.product\[5\]$_DFF_P_ drives output709/A and _73709_/A through one buffer
   [ERROR FLW-0908] The restitch changed the sources of 1 functional inputs: _73709_/A

The current rule restitched the same database without a change of source. A first version
of the guard compared only immediate drivers, and it passed the bad input, because the
loads behind a moved buffer keep that buffer as their driver.

