===========================================
Run 2: placement after the drain port fix
===========================================

This run repeats synthesis, floorplan and placement after the drain change of run 1
and the datapath and hash-unit timing fixes (pipeline depth 6, a registered key
compare, a shifting pair queue). The flow now times against ``constraints/scd.sdc``,
which leaves ``scan_en`` free so that the shift paths get hold repair later. Clocks are
ideal.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS at SS (ps)
     - -67.5
     - -22.0
   * - Setup TNS (ps)
     - -4,376
     - -3,471
   * - Worst register-to-register slack (ps)
     - -26.0
     - +27.1
   * - Placed cells, taps aside
     - 52,983
     - 55,488
   * - Cell area (um2)
     - 7,276
     - 7,735
   * - Core (um)
     - 221.7 x 147.7
     - 224.7 x 149.6
   * - RVT / LVT / SLVT cells
     - 49,603 / 3,380 / 0
     - 52,220 / 3,268 / 0

``feat_ready`` no longer limits: the drain's load enables are two gates from the pin.
Every failing endpoint of run 2 is a scan-enable pin reached from ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_accumulator.psum_addr[0]$_DFF_P_
                       377.20  377.20 v input external delay
                        54.53  452.20 v input193/Y (BUFx12_ASAP7_75t_R)
                        70.02  771.77 v place7967/Y (BUFx6f_ASAP7_75t_L)
                        65.92  843.73 v place7966/Y (BUFx6f_ASAP7_75t_L)
                               851.64   data arrival time
                               830.05   data required time

``scan_en`` fans out to every scan flop, and the flow SDC times it at the functional
period with the 40% scan budget. In sign-off's ``func`` mode it is held at 0 by case
analysis, and in ``shift`` mode the period is 5 ns, so these paths do not exist at the
functional rate. They stay in the flow's view on purpose, because the same SDC must give
the shift paths their hold repair. Timed with ``constraints/func.sdc``, where ``scan_en``
is held at 0, the same database meets setup with +5.5 ps, on ``coord_ready`` into the
coordinate FIFO's count, ten cells from the pin.

.. image:: run02_placed.png
   :width: 600

The picture is drawn by ``make picture`` (``scripts/placement_dump.tcl`` and
``scripts/placement_picture.py``) from the placed database.
