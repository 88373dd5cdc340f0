===========================================================
Trial metal-only change: a sticky write error bit on spares
===========================================================

This trial makes one small functional change in metal only, with the spare cells that the
base layers of the 1.06 GHz grade now carry, to find out whether the cluster mix, the reach
and the procedure of the specification's section on metal-only changes hold up on a real
change. It was built stage by stage against copies of the databases of the flow run with
spares, as they appeared, up to the routed database of the finish stage. The closed
database of that run (``eco/6_final.odb``) was not built in time, so the detailed route, the
extraction and the full sign-off were not run.

The change
==========

STATUS bit 2 becomes WRITE_ERR, a sticky bit in the register domain. It is set when a write
has been answered with SLVERR and is cleared only by the register reset. A core reset and a
write of 1 leave it set. The RTL copy is ``tests/eco/sticky_status/csr.sv``, and ``rtl/``
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Register
     - Bit
     - Behaviour in the trial
   * - STATUS
     - 2 WRITE_ERR
     - 1 from the cycle after a B response with SLVERR is loaded, so a read served after that
       response returns 1. Cleared by ``reg_rst_n``, never by ``core_rst_n`` or a write

The bit is set from the registered response (``axil_bvalid & axil_bresp[1]``) rather than
from the write decode, because both are flop outputs that exist as nets in the routed
design. It lives in ``reg_clk`` alone, so no crossing is added.

Netlist study
=============

No read-data bit is a constant. Bit 2 carries CONFIG.SHIFT[2], PAIR_COUNT, PAIR_CYCLES,
BIAS and SCALE, so the new term has to be gated by the STATUS address decode and ORed into
the multiplexer ahead of the read-data register. The synthesized structure of
``u_csr.axil_rdata[2]`` is ``D = AOI21(NAND2(q, ~read_go), OAI21(value, read_go), rst)``,
where the OAI21 (``_64763_``) ORs two partial read values on A1 and A2. Its A1 net
(``_23417_``, SHIFT[2] selected by ar_word = 1) has that one load. The decode ar_word = 2 is
one net (``_22332_``, from the AND2 ``_63598_``) that the other STATUS bits share. The script
names these two cells, which keep their names through the flow because synthesis is
deterministic, and checks their masters and the registers in their fan-in before it
rewires anything.

Spares used
===========

The logic takes one flop and four gates. The flop's scan flop has no reset, so the
register's synchronous reset is one AOI21 input.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Spare
     - Master
     - Connection
   * - ``spare_c24_nand20``
     - NAND2x1
     - A = bvalid, B = bresp[1] (the inverter outputs ahead of the port buffers), Y = event_n
   * - ``spare_c14_aoi210``
     - AOI21x1
     - A1 = QN, A2 = event_n, B = the register domain's ``rst``, Y = next state
   * - ``spare_c14_dff0``
     - SDFHx1, ``reg_clk``
     - D = next state; CLK, SE, SI and QN stay as they were in the chain
   * - ``spare_c14_inv0``
     - INVx2
     - A = QN, Y = the bit
   * - ``spare_c14_ao220``
     - AO22x1
     - A1 = ``_23417_``, A2 = the cluster's TIEHI, B1 = ``_22332_``, B2 = the bit; Y drives
       ``_64763_``/A1

The flop's cluster is the one whose ``reg_clk`` spare flop lies nearest to
``u_csr.axil_rdata[2]``, and the NAND2 is taken from the cluster nearest to the two response
registers, so that only event_n crosses between them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Distance (um, x plus y)
     - Global placement
     - Detailed placement
     - Tree, routes
   * - Spare flop to ``axil_rdata[2]``
     - 10.3 (c46)
     - 1.8 (c14)
     - 1.8 (c14)
   * - NAND2 to ``axil_bvalid``, ``axil_bresp[1]``
     - 17.3, 11.3 (c31)
     - 16.8, 5.3 (c24)
     - 16.8, 5.3 (c24)
   * - NAND2 to the spare flop
     - 99.8
     - 21.6
     - 21.6

What was run
============

``make trial-eco`` runs the steps below (``mk/trial.mk``, with the trial's source list in
``tests/eco/sticky_status/trial.mk``). Each was run alone, and the routed steps on copies
of stage databases in a scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Step
     - Result
     - Figures
   * - ``trial-synth``: ORFS synthesis of the trial sources into ``build/trial/flow``
     - done, 1 min 44 s
     - 55,123 cells and 8,542 flops (the frozen RTL: 55,512 and 8,541)
   * - ``trial-bench``: ``signoff run --only design,bench`` on the trial design file
     - PASS
     - design 14 of 14, bench 16 of 16 items, bench_pair_cycles = 8
   * - ``trial-bench``: the trial's own bench on the trial RTL and on the frozen RTL
     - pass, and fails as required
     - 8 STATUS reads checked; the frozen RTL fails 4 of them
   * - ``eco.tcl`` with ``SCD_ECO_ROUTE=0`` on 3_1, 3_place and 4_cts
     - connected
     - 15 pins rewired (16 on 3_1, where QN gets a net), 4 new nets
   * - ``signoff run --only equiv`` on the connected 3_place database
     - PASS, 37 s
     - 8,667 of 8,667 registers' next states proved against the trial netlist
   * - The same on the unconnected 3_place database
     - FAIL, as required
     - ``u_csr.axil_rdata[2]`` differs, ``u_csr.write_error_status`` has no partner
   * - ``eco.tcl`` on 5_1_grt, detailed route skipped
     - done, 12 s
     - 13 nets globally rerouted, 66,826 cells, none added, removed, moved or resized
   * - ``eco.tcl`` on the routed ``base/6_final.odb`` (before the flow's ECO round),
       detailed route skipped
     - done, 30 s
     - the same nets and spares, 155,573 cells with fill, none added, removed, moved or
       resized
   * - ``signoff run --only equiv,frozen`` on that database against its start, with the
       trial's ``[frozen]`` table
     - PASS, PASS
     - 8,669 of 8,669 registers proved; 0 cells added, removed, resized or moved, M8, M9, V7
       and V8 unchanged, 9 nets rerouted
   * - ORFS ``do-6_report do-gds`` as ``trial-route`` runs them, on a copy of the previous
       closed database without spares, in a variant of its own
     - done
     - 8 min 37 s for the report and extraction, 15 s for the GDS
   * - ``check.tcl`` on that database, with two existing nets in place of the new ones
     - done
     - ``eco trial: setup WNS 8.2 TNS 0.0 ps slow ... hold WNS 10.1 ps fast ... clean``
   * - ``trial-route`` on the closed database with spares, ``trial-signoff``
     - not run
     - the closed database did not exist before 11:00

The equivalence check took the spare flop as the new register without a name map::

    PASS  equiv        6 of 6 items passed, 37 s
    fail registers: 1 of 8667 registers' next states differ from the synthesised netlist: u_csr.axil_rdata[2]
    note: 1 registers of the synthesised netlist have no partner: u_csr.write_error_status

The first line is the connected placement and the other two the unconnected one. On the
routed database, before its detailed route, sign-off printed::

    PASS  equiv        6 of 6 items passed, 108 s
    PASS  frozen       10 of 10 items passed, 156 s

The trial's own bench printed on the trial RTL::

    sticky_status_tb: after an unmapped write: STATUS 00000044
    sticky_status_tb: after a register reset: STATUS 00000000
    sticky_status_tb: after a core reset: STATUS 00000044
    BENCH PASS

Timing on global routes
=======================

The global-route database was timed before and after the change on its global routes
(``estimate_parasitics -global_routing``), at SS for setup and FF for hold. These are
estimates, not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path (slack, ps)
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Into ``u_csr.axil_rdata[2]``
     - 407.1
     - 406.8
     - 64.5
     - 64.5
   * - Through the AO22 into ``axil_rdata[2]``
     - \-
     - 1,053.8
     - \-
     - 93.5
   * - Into the spare flop (event_n, next state)
     - \-
     - 1,347.2
     - \-
     - 45.7
   * - ``axil_bvalid`` port
     - 555.5
     - 521.8
     - 97.4
     - 110.0
   * - ``axil_bresp[1]`` port
     - 579.1
     - 554.7
     - 97.0
     - 104.8

The branches to the NAND2 cost the two response ports 34 and 24 ps of setup, because each
is driven by an INVx1 ahead of its port buffer. The register interface runs at 1,886 ps, so
every new path keeps more than 400 ps.

What failed or was not checked
==============================

- The top-level testbench passes on the trial RTL unchanged. It never reads STATUS bits 2
  and 3 or compares a whole STATUS word, so it cannot see this change, nor a fault that
  sets a bit that the interface says reads 0. The trial's own bench is listed under
  ``[[extra_bench]]`` in ``signoff/scd_trial.toml``, but sign-off runs such benches only in
  coverage and mutants, not in ``bench``, so ``make trial-bench`` also runs it with
  Verilator.
- The detailed route, the extraction, the GDS, ``check.tcl`` and ``signoff run`` on
  ``signoff/scd_trial.toml`` were not run, because the closed database did not exist before
  11:00. The routed database of the finish stage came at 10:10, when the flow's ECO round
  was about to start its own detailed route, and a second route of the whole die beside it
  would not have fitted in memory or ended before 11:15. The last ECO route of this grade in the build folder spent 7 min on pin access and 20 to
  23 min on each of its first two iterations at eight threads, over the whole die, so a trial route at
  four threads needs about an hour even for 13 nets.
- Routing, DRC, LVS, crossings, gate-level simulation and timing on the extraction are
  therefore unchecked, and ``[frozen]`` was checked only before the detailed route.
- ``eco.tcl`` routes once and has no retry for a pin that the router cannot reach
  (DRT-1231), which the flow's ECO stage has met. Such a stop would show in
  ``6_0_trial.log``.

Once ``build/flow/results/asap7/scd/eco/6_final.odb`` of the run with spares exists, you
finish the trial with ``make trial-route trial-signoff`` (with ``mk/trial.mk`` included).
The route needs 25 GB free, which the rule checks before it starts.

Findings for the spare plan
===========================

- One cluster's mix serves a sticky bit with a synchronous reset and a gated read: NAND2,
  AOI21, INV and AO22, with the AO22's spare input on the TIEHI as an OR term. The change
  used one flop and three of the twelve gates of one cluster, and one NAND2 of another.
- Reach on the placed design was well inside 20 um, but a change joins logic in two places,
  and here those lay 21.6 um apart, so the gates came from two clusters. The distances at
  global placement were up to 100 um, so a change must be planned on the final database or
  the spare map, not on the global placement.
- An unused register bit is not a free read-data input, because every read-data bit is a
  real multiplexer. The change depended on the STATUS decode being one net, which the
  synthesized netlist happened to give.
- The spares and their tie nets are ``dont_touch`` and must be released while they are
  rewired (ODB-0370), and set again afterwards.
- A spare flop's QN joins its chain only before detailed placement, so a trial on the global
  placement gives QN a net of its own.
- Trial synthesis of a one-bit change gave 389 fewer cells, with ABC restructuring logic far
  from ``u_csr``. This is why the change is made on the frozen netlist and proved by
  equivalence, and it means that an ECO cannot reuse a resynthesized netlist as a layout.
- The specification starts a change from the recovered database, and this trial's ``[frozen]``
  table compares with the closed one. The two carry the same cells in the same places, so the
  spares found are the same.

Route and sign-off on run 16's closed database
==============================================

Once run 16's ECO stage had written its closed database, ``make trial-route`` wired the
spares into a copy of it and routed the changed nets at four threads. The detailed route
ran over the whole die and ended clean after three iterations (82, 48, then 0 violations),
and the trial's own timing of its new nets on the extraction read:

.. code-block:: text

   spare_eco: spare_write_error_event_n  hold fast    slack    55.5 ps, u_csr.axil_bresp[1]$_SDFFE_PP0P_/QN to spare_c14_dff0/D
   spare_eco: spare_write_error_next     hold fast    slack    44.6 ps, spare_c14_dff0/QN to spare_c14_dff0/D
   spare_eco: spare_write_error_read     setup slow    slack  1075.2 ps, u_csr.ar_word[0]$_DFFE_PP_/QN to u_csr.axil_rdata[2]$_SDFFE_PP0P_/D
   eco trial: setup WNS 17.8 TNS 0.0 ps slow (typical 152.6, fast 206.2), hold WNS 8.6 ps fast (typical 14.7, slow 16.9) TNS 0.0 ps fast

``signoff run signoff/scd_trial.toml`` then judged the change against the closed database
(``[frozen]`` keeping ports, pins, pin order, outline, clock tree and base layers, and the
layers M8, M9, V7 and V8) and against the trial RTL and its netlist:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 96 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  frozen       10 of 10 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 477 s

The change therefore held every base layer, and the design with it is equivalent to the
trial RTL. The top-level bench passes on the trial RTL without seeing the new bit (review
row T3). ``routing``, ``power``, ``ir``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``,
``electrical``, ``crossings``, ``gatesim`` (24 of 24), ``drc``, ``rtl`` and ``mutants``
passed as well. The one failure is ``record``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scd_trial: run once with --record, and commit it
   SIGNOFF FAIL scd_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The trial is not released, so no row of ``runs/signoff.csv`` was recorded for it, and the
verdict stays SIGNOFF FAIL on that check alone. Every check of the change itself passed.
