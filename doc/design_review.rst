=============
Design review
=============

The architecture of Concarneau-SCD was reviewed before design work by working concrete
cases through it. Each fault below is shown by its failing case and was fixed in the
specification. Rows S1 to S9 come from the same review of later changes to the
architecture, S5 to S9 from the review of the upright-SRAM floorplan, and S10 from the
routing of run 10. Rows G1 to G7 come from a review of the 1.2 GHz grade's plan, given only
the specification and the plan, and rows P1 to P9 from a review of the spare-cell plan,
given the same, and rows T1 to T4 from a trial change on the spares. The two mutants that
survive the sign-off mutant check are
settled at the end. Testbench runs are named by their ``test=`` argument, and flow runs by
the run whose record covers them. Testbench runs pass under the sign-off command's bench check, and the flow rows name their run in ``runs/``.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 12 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With overlapping lookups, a four-probe miss in bank 0 issued before a one-probe
       miss in bank 1 retires second, so the later parent takes the lower index.
       Indices, coordinate beats and rows then depend on timing and differ from the
       model. A tile end keyed to the ``vox_last`` voxel can also start the drain while
       an earlier lookup still probes.
     - Serious
     - One lookup is in flight at a time and results retire in issue order, with the
       index taken at retirement. The tile ends only when no lookup is outstanding and
       the pair pipeline is empty.
     - ``test=hash``
     - Passes on the RTL
   * - R2
     - In idle both registered readies are high, so a voxel and weight beat 0 transfer
       in the same cycle. The tile then waits for ``vox_last`` and the load for
       ``wgt_tlast``, and the unit deadlocks after beat 0 has overwritten address 0 of
       the even weight SRAM.
     - Serious
     - A phase register. In idle the readies are offered one at a time with an empty
       cycle after each offer, and a transfer closes the other stream.
     - ``test=streams``
     - Passes on the RTL
   * - R3
     - Flops behind the MAC and drain clock gates receive no edge during a synchronous
       reset, so from a random start ``feat_valid`` can be 1 after reset with a row that
       no tile produced.
     - Serious
     - Every clock-gate enable is ORed with its domain's reset, and the reset length
       covers one gated edge.
     - ``test=reset_core``, ``test=reset_both`` from random start states
     - Passes on the RTL; gate-level runs not made
   * - R4
     - With a synchronous reset behind a synchronizer, ``vox_ready`` is still high at
       the first edge after ``core_rst_n`` falls, and the scatter unit completes a
       transfer that the reset throws away. A ``reg_rst_n`` alone drops an outstanding
       write response.
     - Serious
     - First fixed by gating each ready with the asynchronously asserted reset. S4
       replaced that gate with the synchronized reset, so the transfers up to the edge
       at which the logic enters reset now complete and are discarded, as the
       specification states, and none is accepted after it. ``reg_rst_n`` may be
       asserted only with the register fabric idle or in reset.
     - ``test=reset_core``, ``test=reset_reg``
     - Passes on the RTL
   * - R5
     - With one fixed hash, 129 parents such as (*i*, *i*, 0) can all land in one bank,
       which fills while the table holds 129 of its 256 parents. Overflow is set, and a
       retry of the tile fails the same way.
     - Serious
     - Two candidate banks for each key, insertion into the one with the shorter run
       (the emptier one on a tie) and a probe limit of 128 slots. Overflow then happens
       only at the 257th parent.
     - ``test=hash``
     - Passes on the RTL
   * - R6
     - A load of more than 432 beats wraps to address 0, and a short load or a core
       reset in mid-load leaves mixed weights without any status.
     - Serious
     - Beats past the 432nd are dropped, and a wrong length or a load cut by a core
       reset sets the sticky WGT_ERR bit.
     - ``test=streams`` (431 and 433 beats), ``test=reset_core`` (cut load)
     - Passes on the RTL
   * - R7
     - With slots counted at the weight read, the accumulator writes a row back before
       its last four channels are added and loads the next row too early. With slots at
       the accumulate stage, a pair that arrives one cycle after an early write-back
       collides with it on the single SRAM port.
     - Serious
     - Slots are counted at the accumulate stage. Whether a pair follows is decided in
       slot 7, counting pairs already in the MAC pipeline, and a read waits one cycle
       after a lone write-back.
     - ``test=pairs`` (gaps of 0 to 3 cycles, same and different parents)
     - Passes on the RTL
   * - R8
     - A tile was taken to end at its ``vox_last`` voxel, so a weight load could start
       while the tile's last pairs still read the weights.
     - Serious
     - A tile stays open until its last row is written back, and loads are accepted only
       in idle and during a drain.
     - ``test=streams`` (load offered right after ``vox_last``)
     - Passes on the RTL
   * - R9
     - With ``coord_ready`` low, or with two misses retiring in one cycle, the
       coordinates of new parents have nowhere to go and are lost.
     - Serious
     - A four-entry coordinate FIFO. A miss inserts and retires only when the FIFO has
       room, and otherwise stalls the parent generator.
     - ``test=backpressure``
     - Passes on the RTL
   * - R10
     - A parameter write that lands mid-row makes one channel use old and new values in
       a cycle that a transaction model cannot know, so bit-exact checks fail at random.
       A consumer that waits for features before taking coordinates deadlocks the unit.
     - Moderate
     - Parameter writes get SLVERR while a tile is open or draining. The specification
       states what a lone ``reg_rst_n`` does during a tile, and that coordinates must be
       consumed without waiting for features.
     - ``test=csr``, ``test=backpressure``
     - Passes on the RTL
   * - R11
     - A throughput figure taken from the first pair's entry to the last pair's
       write-back exceeds 8 by the pipeline latency over the pair count, even without a
       bubble, so it can never meet one pair every 8 cycles.
     - Moderate
     - PAIR_CYCLES counts from the first pair's accumulate slot 0 to the last pair's,
       and the figure divides it by PAIR_COUNT - 1.
     - ``test=workload``
     - Passes, 8.000 cycles a pair
   * - R12
     - At about 221 x 147 µm the north edge west of the keep-out is 176.5 µm and the two
       turned partial-sum SRAMs need 168 µm, so they must start at the west edge and
       cover the west band, which is then 114 µm tall. Two upright weight SRAMs cannot
       stack there (168 µm), side by side one faces the back of the other, and a column
       that also holds a hash bank leaves about 4 µm for each partial-sum pin channel,
       where about 190 signals need more tracks than M2 and M4 give.
     - Serious
     - Both partial-sum pairs start at the west core edge with pin channels of at least
       13 µm. The weight SRAMs are turned and placed back to back on the axis, each
       facing its own half's lanes, and the hash banks stand in one west column.
     - First floorplan and global placement, with its picture and congestion map
     - Replaced by S5: the turned SRAMs gave global routing no access to their pins (run 3)
   * - R13
     - The north pair fits west of the keep-out only if 0.8 *W* is at least 168 µm,
       which needs at least 5,417 µm² of synthesized cells. A likely 5,000 µm² gives a
       207.1 x 138.1 µm core with 165.7 µm free, 2.3 µm short.
     - Serious
     - The rule is checked on the first synthesis. Where it fails, the north pair moves
       down until its top edge meets the keep-out's lower edge (0.75 *H*), where the
       whole width is free.
     - First synthesis, first floorplan and global placement
     - Passed in run 1 (0.8 W = 177.4 um against 168.0 um), then replaced by S5
   * - R14
     - The two clock trees share no path. A core tree of about 300 ps against a register
       tree of about 125 ps needs about 138 ps of added delay on each of the 775
       parameter bits into the drain, some 3,200 buffers.
     - Moderate
     - The register tree is delayed at its root to the core tree's mean insertion
       delay, and a project script holds the difference within 47 ps (5% of the core
       period) at every corner.
     - Clock tree run
     - Passes in run 3 (38.2 ps at SS)

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 12 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A weight load starts during a short drain and is still open when the drain and
       the clear end. The phase returns to idle, the idle pattern offers ``vox_ready``,
       a voxel opens the next tile and ``wgt_tready`` falls in mid-load. The tile's
       pairs then read a mix of old and new weights, and the rest of the load waits
       behind the tile.
     - Serious
     - A ``load_open`` flag tracks a load started during a drain. When the drain and the
       clear end with it set, the unit enters the load phase and holds ``vox_ready`` low
       until ``wgt_tlast``.
     - ``test=streams``
     - Passes on the RTL
   * - S2
     - With ``feat_ready`` or ``coord_ready`` captured in a flop, the output register
       learns of a transfer one cycle late. It then either sends the same beat twice or
       must leave a gap after every beat, so the output streams cannot keep valid/ready
       at one transfer a cycle. The AXI4-Lite response channels have the same fault.
     - Serious
     - ``feat_ready``, ``coord_ready``, ``axil_bready`` and ``axil_rready`` feed the
       load enables of their output registers directly. They are the one exception to
       the registered-port rule, and their paths fit the 490 ps and 818 ps internal
       budgets.
     - ``test=backpressure``, ``test=csr``
     - Passes on the RTL
   * - S3
     - The parent equation, the offset numbering and the issue order were undefined. For
       the voxel (3, 4, 0) a padding of 0 gives other parents than a padding of 1,
       numbering the offsets *k*\ :sub:`z` + 3 *k*\ :sub:`y` + 9 *k*\ :sub:`x` reads
       other weight addresses, and another issue order hands out other indices. The RTL
       and the model could each be consistent and still disagree.
     - Serious
     - The specification states *v* = 2 *p* + *k* - 1 with padding 1, the rule that drops
       parents past the upper edge, *o* = *k*\ :sub:`x` + 3 *k*\ :sub:`y` + 9 *k*\ :sub:`z`
       and issue in increasing *o*.
     - ``test=basic``
     - Passes on the RTL
   * - S4
     - With asynchronous assertion, the reset reaches the ready outputs and the
       clock-gate enables at any point in a cycle. The neighbouring units capture a ready
       that changes on an untimed path, so a flop there can go metastable or count a
       transfer that the unit never took. An enable that changes close to a rising edge
       can leave the ICG latch metastable and give the gated flops a runt edge.
     - Serious
     - The synchronizer synchronizes assertion as well as release, and the readies and
       clock-gate enables use the synchronized reset. This changes the fix of R4, since
       the readies now fall at the edge at which the logic enters reset, after the
       transfers that the specification lists as discarded.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
     - Passes on the RTL
   * - S5
     - Turned on its side, a 256x128 SRAM has all of its M4 pins on an edge that runs
       east to west, parallel to the M4 tracks, so no track enters a pin. Global routing
       stops with DRT-0073 on the pins of all six turned macros (run 3).
     - Serious
     - Every SRAM stands upright. The hash column stays, and the weight pair and both
       partial-sum pairs stand east of it, each pair back to back with the west macro
       facing west, in four equal pin channels. The pairs are centered on the axis
       with their halos a row below the keep-out.
     - Floorplan and routing of runs 4 and 5, ``check-floorplan``
     - Passes in runs 5 and 6 (routed to GDS, LVS clean; run 6 with no router
       violation after its ECO stage)
   * - S6
     - The pin-channel rule counted 190 signals of one macro on the horizontal layers M2
       and M4. A channel between two upright macros carries 2 x 266 signals north and
       south, on the vertical layers M3, M5 and M7, so a 13 µm channel offers 835 such
       tracks for 532 signals and many more crossings from the logic.
     - Moderate
     - The rule counts both pin edges on M3, M5 and M7 at half their tracks and asks
       for 17 µm. The channels are 23.3 µm at the run-4 outline, and the arrangement
       holds from 3,885 µm² of cells.
     - ``check-floorplan``, global routing of run 4
     - Passes in run 4
   * - S7
     - ``coord_ready`` feeds the coordinate output register's load enable directly,
       within 490 ps. Nothing fences that register at the east edge, and the placer
       keeps it beside the hash unit, so the input crosses about 120 µm of the die and
       leaves a few ps of slack at placement and nothing for a later RVT swap. At global
       routing of run 4 it misses setup by 96 ps, partly because the port's input buffer
       sits far from its pin.
     - Moderate
     - Port buffers are moved to their pins before detailed placement (run 5). The
       coordinate output queue (its entries, output register, valid, pointers and count,
       193 registers) is set on legal sites in channel D below the keep-out after the
       first global placement and held FIRM until the clock tree, so the crossing from
       the hash unit is the queue's write, an internal 943 ps path. A placement region
       was tried first and stopped the global placer (GPL-0305), which counted the
       keep-out's blockage inside the region.
     - Setup of the ``func`` mode at global routing and sign-off
     - Queue placed in channel D in runs 7 to 10 (``flow/coord_queue.tcl``). Setup at
       global routing of run 7 met with +20.1 ps after repair, and the routed databases
       met setup at sign-off with +1.86 ps at SS in run 8 and +8.2 ps in run 10
   * - S8
     - On the east-facing macros the last M5 strap of the macro grid lies over the M4
       pin edge, so pdngen inserts no M4 to M5 via under it (421 PDN-0110 warnings in
       run 4), and those macros lose one strap's worth of supply vias.
     - Minor
     - The macro straps start 1.2 um in from the west edge, so the last pair ends
       1.7 um short of the east edge in either orientation.
     - Power grid of run 5, static IR drop at sign-off
     - Fixed in the power grid of run 5 (no M4 to M5 via missing). With the M8 and M9
       straps at half the pitch, static IR drop passes at 1.68% in run 6 (2.37% in
       run 5) and 1.67% in run 10
   * - S9
     - Channel D meets the keep-out at its north end, so it joins the rest of the logic
       only through the south strip or over the second partial-sum pair.
     - Minor
     - The specification says so. The signals that leave channel D cross the pair on
       M5 to M7.
     - Global routing of run 4
     - Passes in run 4
   * - S10
     - The keep-out's M1 and M2 obstructions start half a row above its south edge, to
       leave the rail there to the row below, while M3 to M7 are obstructed from the edge.
       The router runs M2 wires in that strip and drops to M3 through vias whose
       enclosure lies inside the M3 obstruction: two M3 shorts in runs 10, 11 and 12 after
       detailed routing, which 64 iterations of run 10's ECO route did not clear.
     - Moderate
     - Once the grid is built, the M1 and M2 obstructions are lowered onto the rail's top
       edge (``flow/pdn_check.tcl``). They cannot start there before the grid, because
       pdngen leaves out a rail that a blockage touches. The ECO route no longer blocks the
       strip itself.
     - Router violations after detailed routing, before the ECO route
     - Run 16: no violation after seven iterations; run 20 (release run of the 1.06 GHz
       grade): none after five; run 21 (1.2 GHz grade): none after seven (runs 11 and 12:
       2 after 64)

1.2 GHz grade
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 12 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The plan's path groups came from swapping every cell of run 12's database,
       flops and clock tree included, to LVT or SLVT. ``feat_ready`` then missed by more
       at LVT than as built yet passed at SLVT, and the plan said it could not close by
       Vt. No repair reaches those states, because the repairs leave the flops and the
       tree alone.
     - Moderate
     - ``scripts/path_groups.tcl`` swaps only the logic when ``SCD_PATHS_SCOPE=data``,
       and the table gives as built, logic at LVT and logic at SLVT. ``feat_ready``
       misses by 3.6 ps even at SLVT, so it closes by sizing, placement and the port
       register's clock arrival, not by Vt.
     - ``scripts/path_groups.tcl`` on run 12, and the grade's global-route repair
     - Table redone. In run 13 ``feat_ready`` met setup at sign-off (+8.8 ps at SS on the
       closed database, the worst path of the grade starting at ``u_csr``)
   * - G2
     - The interface specification gave only the 1.06 GHz periods and stream budgets
       (425 ps in, 380 ps out). A neighbour built to it at 833 ps would leave inputs 49 ps
       and outputs 44 ps short of the budgets the grade closes to. The Clocks, Modes and
       Memories chapters stated 943 ps figures without their grade.
     - Moderate
     - The interface's port table names budget classes, and a table gives both grades'
       values. The Clocks, Modes and Memories chapters give both grades' figures or scale
       with the core period.
     - Sign-off ``sdc`` on both grades, which holds each to its own limits
     - Fixed in the specification
   * - G3
     - The plan said both grades share one power grid and also that the grid is
       strengthened for the grade where a rail misses 2%. A change to the M8 or M9 mesh
       would move the power pins, and the grade would no longer fit the same slot.
     - Moderate
     - A grid change for the grade stays below M8, as a grade variable, so that the
       M9 pins and the bump pattern are the same at both grades.
     - Sign-off ``ir`` on both grades, and the pins of both grades' LEF
     - Release 1.0's grid kept: run 12's database at 1.2 GHz gives 1.88% and 1.82%, and
       those of runs 13 and 14 give 1.89% and 1.82%
   * - G4
     - The plan measured the drop on the placed database, which has no clock tree, no
       hold buffers and no SLVT, against a 0.11% margin.
     - Moderate
     - The placed database gives an early figure, and the decision rests on the closed
       and the recovered databases' sign-off ``ir``.
     - Sign-off ``ir`` on the grade's closed and recovered databases
     - Passes in runs 13 and 14 (1.89% on VDD, 1.82% on VSS, both databases)
   * - G5
     - The plan said hold is checked at SS, TT and FF "as at 1.06 GHz", while the Clocks
       chapter named SS and FF only.
     - Minor
     - The Clocks chapter gives SS, TT and FF for both grades, with repair at SS and FF.
     - Sign-off ``slack`` at every corner
     - Fixed in the specification
   * - G6
     - 3.5 mW scaled by 1.2 / 1.06 is 3.96 mW, not 3.97 mW.
     - Minor
     - The specification says the figure is scaled and rounded up, which is the safe side
       for IR drop.
     - None needed
     - Fixed in the specification
   * - G7
     - The floorplan checks named a 13 µm channel against the 17 µm rule of the pin
       channels.
     - Minor
     - The floorplan checks say 17 µm.
     - ``make check-floorplan``
     - Fixed in the specification

Spare cells
===========

The reviewer worked three changes through the plan: a sticky saturation flag in the drain,
an inverted enable in the hash unit's probe control, and a status bit on ``reg_clk`` in
the register interface.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 12 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The plan made a metal-only change on the closed database. The base layers handed
       off are the recovered database's, whose Vt differs in every swapped cell, so a fix
       made on the closed database does not match them, and one made on the recovered
       database fails ``base_layers`` against the closed one.
     - Serious
     - A change starts from each grade's recovered database and is signed off once for
       each grade, with ``[frozen]`` against that database.
     - Specification, Metal-only changes
     - Fixed in the specification
   * - P2
     - The plan said a 20 µm wire to a spare adds a few picoseconds. It adds about 3.5 fF,
       about 12 ps on an RVT driver at SS, and a spare inverter in a path about 25 ps
       more. A polarity fix on the hash unit's lookup result path (about +34 ps at 943 ps,
       closed only with SLVT at 833 ps) then fails at both grades.
     - Serious
     - The specification gives the cost of a gate and of a tap, and says that the closure
       keeps no reserve for a fix, so that a fix needs the slack on its paths. A reserve
       of 40 ps is not kept, because the 1.2 GHz grade closes with less.
     - Specification, Metal-only changes
     - Rule stated, no reserve
   * - P3
     - A cluster took ``reg_clk`` only where most design flops within 20 µm were on it. The
       register interface's parameter flops lie among the drain's, so a cluster there
       could go to ``core_clk``, and a new register interface bit then had no spare flop
       of its own clock within reach.
     - Serious
     - A cluster with design flops of both clocks within 24 µm gets one flop of each, and
       the check holds every design flop within 20 µm of a spare flop on its own clock.
     - ``make spare-check`` on the placed and final databases
     - Fixed in the flow
   * - P4
     - A register added in the drain is written on the gated clock in the RTL, while the
       spare flops sit on ungated leaves. Without the clock gate's enable as a hold term,
       the flag sets again from a stale range-check output while the drain's clock is off.
       The scan flop has no reset either.
     - Moderate
     - The specification builds such a register with the gate's enable as its hold term
       (AO22 and an inverter) and gives every added register its synchronous reset term.
     - Specification, Metal-only changes
     - Fixed in the specification
   * - P5
     - The coverage radius left 0.34 µm from the cluster's centre to a flop, but each
       flop's centre lies 0.675 µm from the middle of the pair, and the plan did not place
       the flops. A cell straight north of a cluster could lie 20.3 µm from both flops.
     - Moderate
     - The radius is 17.1 µm from the middle of the flop pair, which sits near the middle
       of the cluster.
     - ``make spare-check``, largest distance on the placed and final databases
     - Fixed in the flow
   * - P6
     - The plan did not say whether the structure check accepts 936 spare gates with
       tied inputs and 156 flops with D tied low, or whether ``equiv`` accepts 156
       registers that the synthesized netlist does not hold.
     - Moderate
     - Judged by sign-off on the first routed database with spares, which needed no entry.
     - Sign-off ``structure`` and ``equiv``
     - Both pass on run 16's closed database
   * - P7
     - V7 joins M7 to M8, which carries only the grid, so a change that may touch V7 can
       reach the grid. The plan's ``[frozen]`` list did not hold the top layers.
     - Minor
     - A change may touch M1 to M7 and V1 to V6 only, and ``[frozen]`` keeps M8, M9, V7
       and V8.
     - Specification, Metal-only changes
     - Fixed in the specification
   * - P8
     - The reach figures mixed coverage along a channel's centre line (40 µm) with
       coverage across its width (16 µm at 17.5 µm), and the north band cannot be covered
       by one row of clusters.
     - Minor
     - The figures are given across the full width, and the north band needs two rows.
     - Specification, Clusters
     - Fixed in the specification
   * - P9
     - The clocks of a cluster's flops follow the design flops after global placement,
       which differ between the grades, and the plan did not say when the spare flops are
       held again after the tree.
     - Minor
     - Each grade's spare-cell map gives every spare flop's clock leaf. The spare flops
       are not held by ``dont_touch`` at all, because a ``dont_touch`` load stops
       buffering on the design net before its scan input (RSZ-3006).
     - ``make spare-map`` with the views
     - Fixed in the specification

Trial change on spares
======================

A trial metal-only change (a sticky write error bit in STATUS bit 2, on ``reg_clk``) was
worked through the plan on the 1.06 GHz grade's databases with spares
(``runs/trial_eco_sticky_status.rst``). It used one spare flop and four gates from two
clusters. Its rows:

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 12 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Spares chosen at global placement lay up to 100 µm from the logic they join, and
       21.6 µm after detailed placement.
     - Moderate
     - The specification has a change pick its spares on the final database or the
       spare-cell map.
     - Specification, Metal-only changes
     - Fixed in the specification
   * - T2
     - Resynthesis of the one-bit change removed 389 cells elsewhere, so its netlist
       cannot serve as the layout.
     - Moderate
     - The change is made on the frozen netlist and proved by ``equiv`` against the
       resynthesized RTL; ``equiv`` passed on the wired database (8,669 registers).
     - ``make trial-eco``, sign-off ``equiv``
     - Passes before the route
   * - T3
     - The testbench never checks that STATUS bits the interface leaves unused read 0, so
       it passes the trial RTL with bit 2 set.
     - Moderate
     - The top-level testbench is locked and stays unchanged. The bench
       ``tests/status/status_bits_tb.sv`` reads STATUS, CONFIG and SCALE in idle, after
       writes of ones, after refused writes, during and after a tile, and after each reset,
       and fails when an unused bit reads other than 0. A change that uses a new STATUS bit declares it with ``+status_used``.
     - ``make status-bits`` printed ``PASS, 134 reads``. ``make status-bits-faults``
       failed the trial RTL on bit 2 in 17 reads and passed it with
       ``+status_used=00000004``.
     - Fixed by the bench
   * - T4
     - The trial had to be routed and signed off on a closed database with spares.
     - Moderate
     - Routed on run 16's closed database with every cell held: the detailed route ended
       clean, and ``frozen`` (base layers, pins, outline, tree, M8, M9, V7, V8),
       ``equiv``, ``bench``, ``slack``, ``lvs``, ``drc`` and 23 more checks pass.
     - ``make trial-route trial-signoff``
     - SIGNOFF FAIL on ``record`` alone (no recorded row for the unreleased trial)

Surviving mutants
=================

The sign-off mutant check leaves two mutants alive and cannot decide them on the whole
design. ``make mutant-proofs`` decides both with SymbiYosys at the boundary of the units
that contain them. Each proof is a miter of the original RTL and a copy with the mutation,
which ``tests/formal/mutate.py`` writes from the RTL and a file in ``tests/cases/mutants``,
so ``rtl/`` is never edited. Both copies start from the same arbitrary power-up state,
because a mutation changes what a register drives and not what it holds at power-up, and
reset is asserted in the first cycle. After that every input is free, further resets
included. The partial-sum SRAMs return free read data, the same in both copies, and their
requests are compared instead: ``ce`` in every cycle, ``we`` and ``addr`` with ``ce``, and
``wdata`` with a write. The MAC array's ``dot_sum`` is a free input, since a Yosys cone
query in the same run shows that ``resolve_slot`` cannot reach it. The proofs are for
``LANES`` = 32 and were not run with 16 lanes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Miter
     - Assumptions
     - Result
   * - 9, ``u_mac_array.resolve_slot[3]`` stuck at 0
     - MAC array and accumulator, both copies (``slot_tag.sby``)
     - Power-up state, reset
     - Equivalent, by k-induction
   * - 102, ``u_accumulator.slot_start`` stuck at 1 as the load condition of ``row_index``
     - One MAC array driving both accumulators (``row_index.sby``)
     - Power-up state, reset, first pair after each reset is its parent's first
     - Equivalent, control registers by PDR and rows by k-induction
   * - The first-pair assumption
     - Hash unit and pair queue (``pair_first.sby``)
     - Reset
     - Proved by k-induction

With 32 lanes a pair has eight slots. After the last one ``issue_slot`` counts on to 8 with
``issue_valid`` low, so bit 3 of the tag is set only in invalid stages. The proof shows that
no valid tag exceeds 7 and that the MAC array ports agree, except ``dot_slot`` while
``dot_valid`` is low, where the original shows 8 and the mutant 0. The accumulator reads
``dot_slot`` only together with ``dot_valid``, and every port of the pair agrees.

In the second mutant ``row_index`` and ``row_last`` take the previous cycle's ``dot_index``
and ``dot_last``. They are read only at a pair's ``ahead_start`` and when a row is written
back, and in both cycles the tag pipeline still carries the index of the row in the
register. After a core reset the original holds 0 and the mutant a stale index, because the
tag pipeline is not reset. Without the first-pair assumption the run ``row_index
unconstrained`` finds this sequence: reset, then a pair with ``pair_first`` low and index
128 while a tag stage still holds 128 from power-up. At ``ahead_start`` the original reads
row 128 from the SRAMs and the mutant takes the row register, so ``ce`` differs at step 7.
The sequence is illegal, because a parent's first pair is the one whose lookup inserted it
and the table is cleared after every core reset before any lookup starts.
``pair_first.sby`` proves that the first pair to leave the queue after any reset has
``out_first`` set. Its bank model stores the valid bit of every word and leaves every other
read bit free.

Neither mutant can be told apart at its units' boundary by a legal input, so no testbench
case can kill them. Each proof also has a run that must fail (mutants 106 and 30, which the
testbench kills, and a hash unit without its reset clear) and cover runs for the cases that
matter. ``make mutant-proofs`` runs all eleven and fails on any other verdict or a
time-out (``FORMAL_TIMEOUT``, 900 s). It took 62 s on four threads (``FORMAL_THREADS``) in
the working checkout, and CI runs it after the function checks. Logs and traces are in
``build/formal``.
