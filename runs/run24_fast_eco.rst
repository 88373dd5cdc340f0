=====================================================================
Run 24: the 1.2 GHz grade's ECO round, recovery and sign-off after run 22
=====================================================================

Run 24 continues run 22 (``runs/run22_release_fast.rst``) in run 22's clone, which was
fast-forwarded from ``0de5e51`` to ``012f9c2`` (the fix of the ECO stage's far-load
buffering) after run 22 was stopped. ``make signoff-fast`` was started there at 05:14:40,
under ``env -i`` with an empty ``HOME`` at eight threads; every stage up to the final report
of the detailed route was up to date and was not run again. The run therefore used run
22's databases through the detailed route and the fixed ECO stage after it. It is not a
release run: the release run of the grade from a clean checkout of a commit with the fix
is still to be made. It shared the machine with run 23 and a CI run.

ECO round
=========

.. code-block:: text

   eco round 1 before repair: setup WNS 12.3 TNS 0.0 ps slow (typical 130.1, fast 188.9), hold WNS -4.1 ps fast (typical 2.9, slow 12.7) TNS -16.5 ps fast, 3 slew 0 cap 0 fanout violations, misses: hold fast, slew
   eco round 1 after repair, on the estimate of the changed nets: setup WNS 12.3 TNS 0.0 ps slow (typical 130.1, fast 188.9), hold WNS 10.0 ps fast (typical 16.9, slow 25.5) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: route attempt 1 stopped at pins without access: u_mac_array.u_lane\[26\].u_mac_lane.saved_carry\[15\]$_DFF_P_/SE
   eco round 1: setup WNS 12.5 TNS 0.0 ps slow (typical 130.1, fast 188.8), hold WNS 5.9 ps fast (typical 16.9, slow 24.8) TNS 0.0 ps fast, 0 slew 0 cap 0 fanout violations, clean
   eco round 1: 0 routing violations left by the detailed route
   eco round 1: repair 312 s, route 2564 s in 2 attempts, check 221 s

The fixed far-load step buffered both slew misses, and one round was enough. The recovery
then tried 1,404 LVT and SLVT logic cells for RVT (``6_0_recover.log``).

Sign-off
========

Both configurations fail on two checks, ``ir`` and ``record``; every other check passes:

.. code-block:: text

   SIGNOFF FAIL scd_fast (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scd_fast_recovered (not signed off): 28 passed; failed: ir, record; not applicable: antenna, rebuilt, levels, faults
   fail drop/VDD: 2.0833 % (at most 2), 14.6 mV at _52992_ (225.693, 114.75)        (closed)
   fail drop/VDD: 2.0813 % (at most 2), 14.6 mV at _55426_ (224.613, 114.75)        (recovered)
   fail cell_area_um2: 8579.4, recorded as 8397 (within 168)                        (both)

.. list-table:: Sign-off figures of run 24 (closed / recovered)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +12.5 / +5.4 ps
   * - Hold at SS / TT / FF
     - +24.6 / +17.1 / +5.9 ps (both)
   * - Slew, worst at SS
     - 299.1 ps at ``_58003_/A`` (limit 320)
   * - Clock pin slew at TT
     - 31.0 / 31.1 ps (aim 55, limit 60; release 1.1: 58.5 ps)
   * - Port registers from the ``core_clk`` mean at SS / TT / FF
     - 32.4 / 26.5 / 22.7 ps (limit 41.65)
   * - IR drop ``VDD`` / ``VSS``
     - 2.08% / 1.83% (limit 2%; release 1.1: 1.89% / 1.82%)
   * - Power at TT on the workload
     - 88.54 / 88.5 mW
   * - Cell area
     - 8,579.4 um2 (release 1.1's row in ``runs/signoff.csv``: 8,397)

The ``VDD`` miss
================

The worst drop sits in the row just under the keep-out (y 114.75 um, the keep-out's south
edge), at its east end next to the core's edge: of 157,281 instances, the 55 under 1.89%
all lie there. ``_52992_`` is the ``INVx1`` that drives ``output700``, the buffer of an east
output port. A likely cause, not yet checked against the grid, is that the rail of that row
is fed only from the west and from straps that end at the keep-out. Release 1.1 read
1.89%; what in the spare base moved more current to that corner (the port buffers, a spare
cluster, or the cells that the clusters displaced) was not traced. The 1.06 GHz grade, at 78 mW, reads 1.68% with its worst drop at an SRAM, and 1.60% at
the same spot under the keep-out (run 23's ``VDD.voltage.csv``, fillers at x 225.3 to
225.9 um, y 114.75 um): the corner is a weak point of the grid at both grades, and it
rises by 30% from one grade to the other for 13% more power. The
miss is open; a fix has to feed that corner (a strap or via stack along the keep-out's
south edge, or cells kept back from its last microns) and is judged by sign-off's ``ir``.

The ``record`` miss
===================

``runs/signoff.csv`` still holds release 1.1's rows for this grade, and the spare base adds
1,248 cells (182 um2 over the 2% band). The rows are renewed with ``signoff run --record``
on the grade's release databases once they pass; this run's were not recorded, since they
miss ``ir``.
