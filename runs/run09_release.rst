=========================================
Runs 9 and 10: release attempt and rebuild
=========================================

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

The final report, the ECO stage, recovery, the views and sign-off had not finished when
this record was written.

Not run
=======

A single ``make signoff`` from a clean checkout that reaches sign-off with the fixed
restitch; ``signoff run --record`` and ``--release``.
