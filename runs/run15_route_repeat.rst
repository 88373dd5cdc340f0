=======================================
Run 15: detailed route repeatability
=======================================

The 1.06 GHz grade's detailed route did not give the same database twice. Runs 11 and 12
started from placements, trees and global routes whose DEF was identical, yet their routed
databases differed, and the first ECO extraction read setup +4.6 ps in one against -7.2 ps
in the other. The 1.2 GHz grade's routes of runs 13 and 14 were byte-identical. Run 15
routed twice from one global-route database and traced where runs part.

What was run
============

ORFS's ``do-5_2_route`` alone, at ``NUM_CORES=8``, in a copy of release 1.0's checkout,
from run 12's ``5_1_grt.odb`` (sha1 ``6120b714``) with its constraints, guides and objects
folder, one route at a time:

.. list-table::
   :header-rows: 1

   * - Route
     - Start database
     - Router time
     - Peak memory
     - Result
   * - 1
     - Run 12's ``5_1_grt.odb``
     - 3,562 s
     - 23.0 GB
     - Byte-identical to route 2 and to run 12's ``5_2_route.odb``
   * - 2
     - Run 12's ``5_1_grt.odb``
     - 3,702 s
     - 22.8 GB
     - Byte-identical to route 1
   * - 3 (stopped after 10 minutes)
     - Another 1.06 GHz global-route database (sha1 ``f3ae419b``), whose DEF equals run 12's
     - \-
     - \-
     - Parts from run 12 before the first iteration

Routes 1 and 2 and run 12's own log give the same violation counts in all 64 iterations
(15,487, 1,722, 1,182, 30, 5, 5, 2, 2 and then 2), and all end on the same two M3 shorts at
the keep-out edge (``net4913``, ``net4919``). A net-by-net comparison of the 61,724 nets
found no difference. With the same database the router repeats exactly at eight threads.

Route 3 parted at once:

.. code-block:: text

   run 12, routes 1 and 2:  [INFO DRT-0186] Done with 27149 vertical wires ... 49896 horizontal wires
   route 3:                 [INFO DRT-0186] Done with 27154 vertical wires ... 49878 horizontal wires
   iteration 0 at 30%:      2744 violations (run 12) against 2781 (route 3)

Cause
=====

The two global-route databases write the same DEF and hold the same cells, nets, places and
guides by name, but 18 instance ids and 18 net ids differ in database order (``INST 4386
hold6944`` against ``INST 4386 hold6941``). In run 12's ``3_place.odb`` those ids belong
to the 18 scan buffers that the restitch after the tree removes (``FLW-0906``), and the
difference is already in ``4_cts.odb``.

``flow/scan_reorder.tcl`` sorted the buffers to remove with ``lsort -unique`` on their
handles. A handle's text is the object's memory address, which address randomization
changes from session to session, so the removal order changed. The database reuses freed
ids, the most recently freed first, and the hold buffers that the repair after the tree adds
next took different ids in each session. The router reads cells and nets in id order and
broke its ties differently. The 1.2 GHz grade's runs 13 and 14 removed their 37 buffers in
the same order by chance: their ``4_cts.odb`` files are identical. A third tree step of
that grade gave another order.

Fix
===

The buffers are now sorted by name before removal (``2cb379f``). No other script sorts
handles before changing the database. The fix has not yet been proved by two tree steps and
two routes. The release runs of 1.2 rebuild both grades from a clean checkout, and a repeat
must be judged on a dump of ``4_cts.odb`` in database order, because the DEF hides ids.

Not checked
===========

Run 11's databases and log are no longer on the machine, so its link to this cause rests on
run 12 against route 3. The database files also differ in bytes that the dumps do not cover.
