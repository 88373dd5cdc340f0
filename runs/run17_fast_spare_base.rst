==========================================================
Run 17: the spare-cell base, 1.2 GHz grade, to global route
==========================================================

Run 17 builds the 1.2 GHz grade with the spare-cell base in the working checkout at eight
threads, with the flow of ``b08d73a`` (spare flops clocked again before detailed
placement). It was built twice from the same placement: the first tree and global route
failed on the drain's output registers, and the second, after the clock buffer move of
``95eeec9``, is the grade's deciding build for release 1.2 so far.

Placement and tree
==================

The clusters are the 1.06 GHz grade's, and the spare flops took 136 ``core_clk`` and 20
``reg_clk`` clocks before detailed placement, each at most 29.6 µm from the flop it feeds
in its chain (``FLW-0912``). ``make spare-check`` passed after the first tree, with 18.74 µm
from a logic cell and 18.09 µm from a design flop to the nearest spare flop of its clock.

.. list-table:: Slack by stage (``scripts/stage_slack.tcl``, ``func`` mode)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF / SS (ps)
     - Release 1.1 setup (ps)
     - Release 1.1 hold FF / SS (ps)
   * - Placement
     - -130.7
     - -5.3 / +40.0
     - -119.5
     - -5.2 / +40.4
   * - Tree, first build
     - -26.8
     - +9.8 / +18.3
     - -16.2
     - +6.5 / +17.7
   * - Tree, second build
     - +43.2
     - -5.0 / -17.0
     - -16.2
     - +6.5 / +17.7

The tree step chose seven ``reg_clk`` chain buffers in the first build (tree means -16.0,
+0.6 and +9.8 ps at SS, TT and FF, fresh session) and eight in the second (-18.9, -4.1 and
+4.1 ps). Release 1.1's tree step balanced against a ``core_clk`` tree 21 ps too late and
ended at 37.2 ps at SS after routing.

First global route
==================

On the global routes, the port leaf balance started from a drain output register 168.6 ps
behind the ``core_clk`` mean at SS, and after its 16 rounds left 55.4 ps against the limit
of 41.65 ps. The setup repair that followed could not recover the output paths of those
registers and stood at -155.8 ps after 3,164 moves, so the stage was stopped:

.. code-block:: text

   [INFO FLW-0631] Port registers of core_clk before leaf balance: worst 168.6 ps, 6253.1 ps outside 30 ps
   [INFO FLW-0633] Port registers of core_clk after leaf balance in 16 rounds: worst 55.4 ps, 924.8 ps outside 30 ps

The late leaves all hang from ``clkbuf_5_22__f_u_drain.gated_clk``, which the tree builder
had set at (167.1, 101.2) µm, west of the partial-sum pair ``u_psum[2]``/``u_psum[3]``,
while its eight leaf buffers lie east of it at x = 206 to 220 µm. The tree's tap for that
branch fell on the SRAM pair, and legalization set the buffer in the channel beside it. Its
parent, ``clkbuf_4_11_0``, sat at the keep-out's south-west corner. On the global routes
the parent's net carried 29.7 fF against 14.5 fF estimated from placement, and the branch
29.4 fF against 21.8 fF, so the leaves arrived 43 ps later than the placement estimate had
them. About 45 clock buffers of every build, release 1.1's included, stand more than 25 µm
from the middle of their loads in this way; release 1.1's happened not to carry port
registers.

The tree step now moves every clock buffer that lies more than 25 µm from loads that lie
within 25 µm of their own middle onto the load nearest that middle, in three passes from
the leaves up, with the tree builder's dummy loads (``FLW-0623``, ``FLW-0624``). In the
second build it moved 49 buffers, and 14 buffers remain more than 25 µm from their loads'
middle, all with loads spread wider than that.

Second global route
===================

.. code-block:: text

   [INFO FLW-0631] Port registers of core_clk before leaf balance: worst 53.1 ps, 1947.8 ps outside 30 ps
   [INFO FLW-0633] Port registers of core_clk after leaf balance in 16 rounds: worst 34.0 ps, 21.2 ps outside 30 ps

Release 1.1's global routes started the leaf balance at 52.9 ps and ended it at 41.5 ps,
0.15 ps inside the limit of 41.65 ps.

The setup repair on the global routes that followed was stopped after 730 moves, to free
the machine for run 16's sign-off, while it stood at about -36 ps on paths into the drain's
output registers (``u_drain.feat_data[10]``, ``[108]``, ``[134]``), whose leaves the
balance had moved early to meet the port budgets. Release 1.1's repair at this step ended
at -3.7 ps. No global-route database of this build was written, and detailed routing, the
ECO stage and sign-off have not been run.
