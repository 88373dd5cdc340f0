=================================
Run 13: first run of the 1.2 GHz grade
=================================

Run 13 builds the 1.2 GHz grade (``SCD_GRADE=scd_fast``) stage by stage in the working
checkout, with the flow scripts of commit ``c628876`` and eight threads, into
``build/fast``. It decides whether the grade closes in the released floorplan with the Vt
plan of the specification's chapter on speed grades, before any RTL change.

Synthesis and the first placement
=================================

Synthesis maps to RVT with ABC given 833 ps, and wrote the same netlist as at 943 ps,
because the area script that the flow runs (``ABC_AREA = 1``) does not use the delay
target. The floorplan repair found nothing to do: its worst path is ``scan_en``, unbuffered
at that step (-36,458 ps), so the grade's netlist reaches placement all RVT as at 1.06 GHz.
The chains are stitched after the first global placement, and the databases of steps 3_1
and 3_2 have the same sha1 as run 12's (``03566b45``, ``629eb55d``). Timing-driven
placement (3_3) is the first step that differs, and detailed placement ended at
315,204 um of HPWL against run 12's 310,813 um.

The repair after the tree, on placement parasitics and without SLVT, took the 1,410
endpoints that missed to +0.1 ps in 301 resizes, 10 buffers and 2 clones, and then repaired
hold with 3,183 resizes (``4_1_cts.log``).

Repair on global routes
=======================

The global-route hook repaired in two setup passes, the first without SLVT, as the Vt plan
gives (``grt_repair:`` lines of ``5_1_grt.log``, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS
   * - Before repair
     - -163.7
     - -48,783.9
     - -1.7
   * - After slew and capacitance repair
     - -89.7
     - -31,420.3
     - -20.6
   * - After the setup pass without SLVT
     - -13.6
     - -30.6
     - -20.6
   * - After the setup pass with SLVT, and hold repair
     - -3.7
     - -7.0
     - +9.8

The global routes had no overflow on any layer. Global routing with its repair took 49 min
(2,958 s), against 63 min in run 12.

``scripts/path_groups.tcl`` on the global-route database, with the global routes'
estimate, found 27 endpoints within the 20 ps margin:

.. code-block:: text

   start -> end                                 endpoints   worst ps   total ps
   port feat_ready -> u_drain                         19        0.8      211.9
   u_csr -> u_drain                                    5        9.0       73.3
   u_accumulator -> u_accumulator                      1       13.9       13.9
   u_hash_unit -> u_pair_queue                         2       19.0       38.9

The ``feat_ready`` path is the input buffer, a NOR pair that forms the drain's stall, a
buffer tree to the 128 feature bits and the enable multiplexer in front of each scan flop,
11 cells and 329 ps at SS. Its capture flop hangs on the drain's gated tree, whose leaf
arrives 76 ps before the mean arrival that the input budget counts from, once the early
derate is applied.

Slack by stage
==============

``scripts/stage_slack.tcl`` times each stage's database in the ``func`` mode
(``constraints/func_fast.sdc``): placement parasitics with ideal clocks at placement,
placement parasitics with the tree's wires on M5 after the tree, the global routes'
estimate after global routing, and the extraction after detailed routing and ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - Placement (``3_place``)
     - -119.5
     - -39,890.9
     - -5.2
     - +40.4
   * - Clock tree (``4_cts``)
     - -16.2
     - -358.6
     - +6.5
     - +17.7
   * - Global routing (``5_1_grt``)
     - -3.8
     - -7.4
     - +5.7
     - +19.4
