=====================================================================
Run 22: release run of the 1.2 GHz grade, stopped in its ECO round
=====================================================================

Run 22 is one ``make signoff-fast`` on a clean clone of ``0de5e51`` at eight threads
(``NUM_CORES`` in ``flow/config.mk``), under ``env -i`` with an empty ``HOME``, started at
01:37:24 beside run 23 (the 1.06 GHz grade's release run, from the same commit). A folder
beside the clone was linked to the specification's lock folder. The two detailed routes
overlapped from 03:25 to 04:15 at about 45 GB together; a 32 GB swap file was added to the
machine before both runs, and no page was swapped out during them.

The run was stopped at 05:13, during the second route attempt of its first ECO round, so it
is not a release. Its ECO round had left two slew misses unrepaired, for a fault in the ECO
stage's own script, and the round's extraction would have failed on them; two more rounds
would have repeated the fault. ``012f9c2`` fixes the stage, and run 24 continues run 22's
databases in the same clone with the fix.

Stages
======

.. list-table:: Run 22, ``func`` mode, slow corner (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Source
   * - Global routes, before repair
     - -192.4
     - -11.2
     - ``5_1_grt.log``, ``grt_repair:``
   * - After the setup repair without SLVT
     - -21.5
     - -11.2
     - same
   * - After the timing repair (hold)
     - -13.4
     - +9.3
     - same
   * - After the last setup pass (``SCD_GRT_LAST_SETUP``)
     - -1.1
     - +10.0
     - same
   * - Detailed route, extracted (ECO round 1 before repair)
     - +12.3
     - -4.1 at FF
     - ``6_0_eco_1.log``
   * - ECO round 1 after repair, on the estimate of the changed nets
     - +12.3
     - +10.0 at FF
     - same

The tree step delayed ``reg_clk`` by seven root buffers and measured -20.0 / -5.1 / +3.3 ps
before and +11.4 / +16.7 / +19.6 ps after at SS / TT / FF (``4_1_cts.log``, FLW-0604). On
the global routes the gate balance kept every drain gate, the stage delayed 31 input
capture leaves (worst ``core_clk`` port register 38.4 ps, limit 41.65), and the root balance
kept all seven root buffers (worst tree-mean difference 9.7 ps; without the last one,
26.5 ps).

The detailed route ended with 0 violations after seven iterations (15,258, 1,848, 1,089,
29, 9, 9, 0) in 53 min at 23.9 GB, with no short at the keep-out edge (review row S10).

Repeat of run 21
================

Run 21 built the grade in the working checkout with the flow scripts of ``b37433f``; the
commits from there to ``0de5e51`` change no flow script. The global-route stage of run 22
ended at the same -1.08 ps, and the DEF written from run 22's ``5_2_route.odb`` is
byte-identical to the DEF written from run 21's. At this grade, as at the 1.06 GHz grade
(run 23), two whole builds give the same detailed route.

The ECO stage's fault
=====================

The round's first extraction had three slew misses at SS (limit 320 ps):

.. code-block:: text

   u_accumulator.row[15][6]$_DFFE_PP_/D  320.00  328.40   -8.40 (VIOLATED)
   _93700_/B                             320.00  324.80   -4.80 (VIOLATED)
   _93917_/Y                             320.00  324.67   -4.67 (VIOLATED)

``_93917_`` is an ``AO22x1`` that drives the flop 40 um away through net ``_11988_``.
``repair_design`` spaces its repeaters by the wire estimate and inserted nothing there. The
stage's next step buffers such far loads, halfway along their wire, but it passed the
timer the pin name with its brackets escaped. ``get_pins`` found nothing
(``STA-0363``), ``insert_buffer`` got no loads (``RSZ-3015``), and the stage still counted
the net as buffered (``FLW-0803 Buffered the far loads of 2 nets``). The repaired round kept
328.4 and 324.7 ps:

.. code-block:: text

   eco round 1 after repair, on the estimate of the changed nets: setup WNS 12.3 TNS 0.0 ps slow (typical 130.1, fast 188.9), hold WNS 10.0 ps fast (typical 16.9, slow 25.5) TNS 0.0 ps fast, 2 slew 0 cap 0 fanout violations, misses: slew

Sign-off holds slew to 0.32 ns at every corner (run 20 read 0.2947 ns at worst). ``012f9c2``
looks the pin up by its plain name first, warns when it finds none, counts only the nets
it buffered, and buffers the loads of a driver that is itself over the limit. Run on run
22's routed database in a scratch folder, the fixed round buffered both nets and ended
with no slew miss on the estimate:

.. code-block:: text

   [INFO FLW-0803] Buffered the far loads of 2 of 2 nets over the slew limit: {_11988_ (1 of 1 loads)} {net9572 (1 of 1 loads)}
   eco round 1 after repair, on the estimate of the changed nets: setup WNS 12.3 TNS 0.0 ps slow (typical 130.1, fast 188.9), hold WNS 10.0 ps fast (typical 16.9, slow 25.5) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean

The 1.06 GHz grade's round had no slew miss after repair (run 20, run 23), so the fix does
not change that grade's ECO round.

.. list-table:: Stage times of run 22 (ORFS logs)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 24 s
   * - Global placement
     - 8 min 57 s
   * - Tree
     - 15 min 47 s
   * - Global routes with repair
     - 1 h 12 min
   * - Detailed route
     - 53 min 8 s
   * - Final report
     - 6 min 54 s
