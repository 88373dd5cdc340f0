==========================================
Runs 9 and 10: release attempt and rebuild
==========================================

Run 9
=====

Run 9 is ``make signoff`` on a clean clone of commit ``b7c55d1``, started at 21:45 on
eight threads with an empty ``HOME``. It was meant as the release run. Its ECO stage was
to run at ``5562697``, to which the clone was fast-forwarded during detailed routing,
since that commit changes only ``flow/eco.tcl``.

Placement took 10.4 minutes in global placement, the tree stage 10.9 minutes and global
routing 54.4 minutes. At global routing the port leaf balance of attempt 3 ran its 16
rounds:

.. code-block:: text

   [INFO FLW-0631] Port registers of core_clk before leaf balance: worst 80.8 ps, 2268.2 ps outside 30 ps
   [INFO FLW-0633] Port registers of core_clk after leaf balance in 16 rounds: worst 33.2 ps, 62.6 ps outside 30 ps

.. list-table:: Run 9 at global routing (ps)
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
   * - Before repair
     - -182.8
     - -9,574.8
     - -12.9
   * - After slew and capacitance repair
     - -100.3
     - -2,033.5
     - -11.3
   * - After setup and hold repair
     - +4.2
     - 0
     - +3.0

Detailed routing went from 15,232 violations after its first pass and was killed by the
kernel 40.6 minutes in, at 22.7 GB, when the two sign-off runs of run 8 started beside it
on the same machine:

.. code-block:: text

   Out of memory: Killed process 18165 (openroad.bin) total-vm:21269756kB, anon-rss:20674572kB

Its database would not have passed either, because its tree stage carried the scan
restitch fault that run 8's sign-off found (``runs/run07_closure.rst``, Sign-off of
run 8). Run 9 reached no database to sign off.

Run 10
======

Run 10 takes run 8's placement and builds the tree again at commit ``85a791e``, with the
restitch fault fixed. Its ``4_cts`` database passes ``signoff run --only equiv``. Global
routing, detailed routing (14 threads), the ECO stage, recovery, the views and sign-off
follow in the working checkout. It is not a clean-checkout release.

Global routing took 55.5 minutes. The leaf balance took the worst port register from
50.3 ps to 33.0 ps (62.9 ps outside the 30 ps band), and the repair ended with setup met
and no electrical violation left:

.. list-table:: Run 10 at global routing (ps)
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

Detailed routing on 14 threads took 50.9 minutes and 24.7 GB, from 15,364 violations after
its first pass to two, both M3 shorts of a net into the keep-out's routing blockage at its
south edge (y = 114.75 µm), as in run 8, whose ECO round routed its one such short clean:

.. code-block:: text

   violation type: Short
           srcs: obstruction: ... net:net4919
           bbox = (198.7560, 114.7500) - (198.7740, 114.8090) on Layer M3

The ECO stage ran one round (``ECO_ROUNDS=1``, six threads, beside run 11's placement and
global routing) at commit ``2fa7638``. Its extraction before repair read hold -0.5 ps at FF,
which the round repaired:

.. code-block:: text

   eco round 1 before repair: setup WNS 7.8 TNS 0.0 ps slow (typical 147.0, fast 207.0), hold WNS -0.5 ps fast (typical 2.0, slow 0.9) TNS -0.5 ps fast, 0 slew 0 cap 0 fanout violations, misses: hold slow, hold fast
   eco round 1: setup WNS 8.2 TNS 0.0 ps slow (typical 146.3, fast 206.3), hold WNS 10.1 ps fast (typical 14.5, slow 18.0) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: repair 369 s, route 4594 s in 1 attempts, check 353 s

The round routed both violating nets again, and the router kept both shorts through all 64
of its iterations, at new places. The router took 68.5 minutes on six threads (peak
21.0 GB), 50.0 of them to reach the two shorts and 18.5 more on them:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4919
           bbox = (202.7160, 114.7500) - (202.7340, 114.8090) on Layer M3
   violation type: Short
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net4913
           bbox = (190.4760, 114.7500) - (190.4940, 114.8450) on Layer M3

Diagnosis, from the database's obstructions, rails and track grid: the keep-out's M3 to M7
obstructions start at its south edge (y = 114.750 µm), while the M1 and M2 obstructions start
half a row higher (114.885 µm) so that the rail on that edge (VDD, M1 and M2, 114.741 to
114.759 µm) still feeds the row below. Between the rail and the M2 obstruction, M2 stays
free inside the keep-out. Both nets join a driver west of the keep-out (place4928 at
x = 181.3 µm, y = 115.0 µm, above the edge) to cells in the row under it. The recovered
database's DEF shows both run on M2 into that strip (at y = 114.795 and 114.831 µm, up to
x = 202.725 and 190.485 µm) and drop to M3 there, through vias whose M3 enclosure reaches
114.809 and 114.845 µm inside the M3 obstruction: these are the two shorts. Rerouting the
same nets under the same obstructions cannot clear them.

Fix (commit ``d3e0889``): the ECO route blocks that strip on M1 and M2, from the rail's top
edge to the M2 obstruction, over the keep-out's width, and takes the blockage off after
routing, so that the database keeps the floorplan's obstructions. Without routing, on run 10's
ECO database, the script printed ``Blocked M1 and M2 from 114.759 to 114.885 um`` and left 7
obstructions after the route step, as before it. Each round's line now gives the router's
violations too. The cause sits in the floorplan (``flow/floorplan.tcl``), where the M1 and M2
obstructions could start at the rail's top edge; that change would rebuild every stage and
is not made here.

On run 10's ECO database, ``signoff run --only equiv`` passed (6 of 6 items, 51 s), and
``signoff run --only gatesim,power,ir,clocks,slack -j 2`` passed all five groups (started
at 04:35, 30 minutes, beside run 11's detailed routing; ``build/signoff/run10_eco_part``):

.. list-table:: Run 10's ECO database at sign-off, groups run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup at SS, TT, FF (``func``)
     - +8.2, +147.1, +207.3 ps
     - met
   * - Hold at SS, TT, FF
     - +17.7, +14.5, +9.9 ps
     - met
   * - ``core_clk`` port registers from the mean, SS / TT / FF
     - 35.0 / 31.1 / 28.3 ps (``u_drain.feat_data[32]`` at SS)
     - 47.15 ps
   * - ``reg_clk`` port registers from the mean, SS
     - 12.0 ps
     - 94.3 ps
   * - Worst clock pin slew, TT
     - 57.3 ps
     - 60 ps
   * - Gate-level tests
     - 24 of 24 pass
     - all
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.61%
     - 2%
   * - Power on the workload at TT
     - 77.47 mW (57.06 mW in the SRAMs), 100% of pins annotated
     - reported

The port registers, the function of the routed netlist, IR drop and power, which run 8
missed, pass here. The drc and lvs groups were not run: the two router shorts remain in this
database. Recovery on it (``make recover``, four threads) kept 3,067 swaps to RVT (144 of them
from SLVT) and 49 from SLVT to LVT, with setup +5.47 ps and hold +10.10 ps at its own
extraction; the views were written from it.

Both configurations then ran in full with ``--record`` (``-j 3``, one after the other,
beside run 11), which wrote ``runs/signoff.csv``. Each failed on ``routing`` alone, with the
two shorts:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 2577 s
   SIGNOFF FAIL scd (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL scd_recovered (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The kit deck (``drc``, 0 violations on its sampled windows), ``lvs``, ``electrical``,
``mutants`` (29 of 30 and 19 of 20), ``frozen`` (recovered against closed: ports, logic,
tree, placement and every layer unchanged) and the rest passed. On the recovered database
setup read +6.6 ps at SS and hold +10.1 ps at FF, the port registers 35.0 ps and IR drop
1.67%. The full runs took 58 and 57 minutes.

Not run
=======

A single ``make signoff`` from a clean checkout that reaches sign-off with the fixed
restitch is run 11 (``runs/run11_release.rst``).
