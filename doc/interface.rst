========================
Concarneau-SCD interface
========================

Concarneau-SCD connects to the NPU through four streams on ``core_clk``, an AXI4-Lite
register slave on ``reg_clk``, two clocks, two resets and the scan ports. The voxel and
weight streams enter on the west edge, the feature and coordinate streams leave on the
east edge below the keep-out, and everything else is on the south edge. Every stream
follows AXI4-Stream valid/ready rules, with a transfer in each cycle in which valid and
ready are both high at the rising edge.

Ports
=====

Budgets are the external delays in ``func``, and they depend on the speed grade. In
``shift`` every port has 40% of the 5 ns period each way at both grades. ``scan_en`` is held
at 0 in ``func``, so its budget applies only in ``shift``. There it is timed to every scan
flop and clock-gate test enable for setup and hold, and you must therefore change it only
while both clocks run at the 5 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - ``scd`` (1.06 GHz)
     - ``scd_fast`` (1.2 GHz)
   * - ``core_clk`` period
     - 943 ps
     - 833 ps
   * - ``reg_clk`` period
     - 1,886 ps
     - 1,666 ps
   * - Stream input
     - 425 ps
     - 376 ps
   * - Stream output
     - 380 ps
     - 336 ps
   * - Register interface, each way
     - 1,040 ps
     - 1,040 ps

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 16 32

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - South
     - Core period
   * - ``reg_clk``
     - in
     - 1
     -
     - South
     - Twice the core period, rising edges aligned with every second ``core_clk`` edge
   * - ``core_rst_n``
     - in
     - 1
     - Asynchronous
     - South
     - None
   * - ``reg_rst_n``
     - in
     - 1
     - Asynchronous
     - South
     - None
   * - ``vox_valid``
     - in
     - 1
     - ``core_clk``
     - West
     - Stream input
   * - ``vox_ready``
     - out
     - 1
     - ``core_clk``
     - West
     - Stream output
   * - ``vox_data``
     - in
     - 160
     - ``core_clk``
     - West
     - Stream input
   * - ``vox_last``
     - in
     - 1
     - ``core_clk``
     - West
     - Stream input
   * - ``wgt_tvalid``
     - in
     - 1
     - ``core_clk``
     - West
     - Stream input
   * - ``wgt_tready``
     - out
     - 1
     - ``core_clk``
     - West
     - Stream output
   * - ``wgt_tdata``
     - in
     - 128
     - ``core_clk``
     - West
     - Stream input
   * - ``wgt_tlast``
     - in
     - 1
     - ``core_clk``
     - West
     - Stream input
   * - ``feat_valid``
     - out
     - 1
     - ``core_clk``
     - East
     - Stream output
   * - ``feat_ready``
     - in
     - 1
     - ``core_clk``
     - East
     - Stream input
   * - ``feat_data``
     - out
     - 136
     - ``core_clk``
     - East
     - Stream output
   * - ``feat_last``
     - out
     - 1
     - ``core_clk``
     - East
     - Stream output
   * - ``coord_valid``
     - out
     - 1
     - ``core_clk``
     - East
     - Stream output
   * - ``coord_ready``
     - in
     - 1
     - ``core_clk``
     - East
     - Stream input
   * - ``coord_data``
     - out
     - 40
     - ``core_clk``
     - East
     - Stream output
   * - ``axil_awvalid``
     - in
     - 1
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_awready``
     - out
     - 1
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_awaddr``
     - in
     - 12
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_wvalid``
     - in
     - 1
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_wready``
     - out
     - 1
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_wdata``
     - in
     - 32
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_wstrb``
     - in
     - 4
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_bvalid``
     - out
     - 1
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_bready``
     - in
     - 1
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_bresp``
     - out
     - 2
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_arvalid``
     - in
     - 1
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_arready``
     - out
     - 1
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_araddr``
     - in
     - 12
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_rvalid``
     - out
     - 1
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_rready``
     - in
     - 1
     - ``reg_clk``
     - South
     - Register input
   * - ``axil_rdata``
     - out
     - 32
     - ``reg_clk``
     - South
     - Register output
   * - ``axil_rresp``
     - out
     - 2
     - ``reg_clk``
     - South
     - Register output
   * - ``scan_en``
     - in
     - 1
     - Both
     - South
     - 40% of the shift period
   * - ``scan_in``
     - in
     - 8
     - Both
     - South
     - 40% of the period
   * - ``scan_out``
     - out
     - 8
     - Both
     - South
     - 40% of the period

Every input except the ready inputs of the output streams goes straight into a flop, and
every output except the readies of the input streams comes straight from a flop. The
address channels carry no protection signals. ``scan_en`` is 0 in functional operation.

Data formats
============

Coordinates are unsigned. Channels and weights are signed INT8.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Field
     - Bits
     - Contents
   * - ``vox_data``
     - 11:0, 23:12, 31:24
     - Input coordinate x, y and z
   * -
     - 32 + 8 *i* + 7 to 32 + 8 *i*
     - Input channel *i*, *i* = 0 to 15
   * - ``wgt_tdata``
     - 8 *i* + 7 to 8 *i*
     - Weight of input channel *i*
   * - ``coord_data``
     - 10:0, 22:12, 30:24
     - Parent coordinate x', y' and z', with bits 11, 23 and 31 zero
   * -
     - 39:32
     - Parent index
   * - ``feat_data``
     - 7:0
     - Row index
   * -
     - 8 + 8 *c* + 7 to 8 + 8 *c*
     - Output channel *c*, *c* = 0 to 15

Weight beat *n* of a load (*n* = 0 to 431) holds kernel offset *n* / 16 and output channel
*n* mod 16. Parents, offsets, the hash, the pipeline and the drain arithmetic are specified
in ``spec.rst``.

Operation
=========

You first load a layer's weights as one 432-beat packet on the weight stream, ended by
``wgt_tlast``, and write the bias, scale, shift and ReLU registers. You then send a tile of
voxels on the voxel stream and mark its last voxel with ``vox_last``.

While the tile runs, each new parent leaves on the coordinate stream with its index, in
index order from 0. After the tile's last pair has been accumulated, its rows leave on
the feature stream in index order, one for each parent, with ``feat_last`` on the last
row. The next tile is accepted once the drain and the table clear are both done. You can
load the next layer's weights during the drain.

You must consume coordinates without waiting for features. Rows leave only after the tile
ends, and the tile cannot end while the coordinate FIFO is full, so a consumer that holds
``coord_ready`` low until it has seen features deadlocks the unit.

Both output streams hold ``valid`` high and their data stable until the transfer. Their
ready inputs act in the same cycle, so they can transfer a beat in every cycle. The
readies of the input streams are registered and can fall without a transfer, and the
sender must then hold its beat.

Latencies and rates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Figure
   * - Index of a parent that hits on the first probe
     - Within 6 core cycles of the parent leaving the parent generator
   * - Insertion and index of a parent that misses on the first probe
     - Within 7 core cycles of the parent leaving the parent generator
   * - Pair rate within a tile (``LANES`` = 32)
     - One pair every 8 core cycles, with no bubble between pairs while pairs are
       available. Lookups with long probe runs can delay pairs, within the bound given
       under Throughput in ``spec.rst``
   * - Row rate in the drain
     - One row every 8 core cycles while ``feat_ready`` is high
   * - Table clear
     - 128 core cycles, after every tile and every core reset
   * - Idle offers
     - ``vox_ready`` and ``wgt_tready`` are each high one cycle in four, never in the same
       or adjacent cycles
   * - Idle offers after a tile or a load
     - The first offer within 4 core cycles of the later of the last row's transfer and
       the end of the table clear, or of the ``wgt_tlast`` beat of a load that outlives
       them
   * - Register response
     - At most two ``reg_clk`` edges after the request's last beat, or after the previous
       response has been transferred, whichever is later

The throughput figure PAIR_CYCLES / (PAIR_COUNT - 1) is at most 8.0 for a tile without a
bubble.

Registers
=========

The slave has 12-bit byte addresses and 32-bit data. Address bits 1:0 are ignored. A
response is OKAY (``00``) or SLVERR (``10``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5CD0_2001
     - 31:16 = 0x5CD0, 15:8 = ``LANES``, 7:0 = 0x01
   * - 0x004
     - CONFIG
     - RW, refused while busy
     - 0x0000_0000
     - 5:0 SHIFT, 8 RELU
   * - 0x008
     - STATUS
     - RO, bits 0 and 1 W1C
     - 0x0000_0000
     - 0 OVERFLOW, 1 WGT_ERR, 5:4 PHASE (0 idle, 1 load, 2 tile, 3 drain), 6 CLEAR,
       7 LOAD_OPEN
   * - 0x00C
     - PAIR_COUNT
     - RO
     - 0x0000_0000
     - Pairs that reached accumulate slot 0 since the current or last tile opened
   * - 0x010
     - PAIR_CYCLES
     - RO
     - 0x0000_0000
     - Core cycles from the first such pair's slot 0 to the latest pair's slot 0
   * - 0x040 + 4 *c*
     - BIAS[*c*]
     - RW, refused while busy
     - 0x0000_0000
     - 31:0 signed bias of channel *c*, *c* = 0 to 15
   * - 0x080 + 4 *c*
     - SCALE[*c*]
     - RW, refused while busy
     - 0x0000_0001
     - 15:0 unsigned scale of channel *c*, *c* = 0 to 15

Bits not listed read 0 and ignore writes. The ID value is for 32 lanes.

The unit is busy while PHASE is tile or drain, as seen in the register domain. CLEAR is 1
while the core is in reset and while the table clear runs, so STATUS reads 0x0000_0040 for
the 128 cycles after a core reset and shows CLEAR during the drain's clear too. OVERFLOW and
WGT_ERR are sticky. They are set from the core and cleared by writing 1 with ``wstrb[0]``
set, or by the register reset, never by the core reset.

PAIR_COUNT and PAIR_CYCLES are 32-bit core counters that wrap. They return to 0 when a
tile opens and at a core reset, and the register reset does not change them. After a
tile has finished they hold its figures until the next tile opens.

The slave serves one transaction at a time. It holds at most one beat of each of AW, W
and AR that has not been served, and each of ``axil_awready``, ``axil_wready`` and
``axil_arready`` is high for at most one cycle at a time. A write is pending once its AW
and W beats have both arrived, and a read once its AR beat has arrived. The next
transaction starts only after the previous response has been transferred.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A write and a read that became pending in the same cycle
     - The write is served first. A read of the same address returns the written value,
       or the old one if the write was refused.
   * - A read pending before the write's AW and W have both arrived
     - The read is served first, also while both wait for the previous response.
   * - A write to CONFIG, BIAS or SCALE while busy
     - SLVERR and nothing changes, whatever ``wstrb`` holds.
   * - A parameter write served in the cycle in which the phase changes
     - It is judged by the phase that the register domain sees. Either outcome leaves
       every row of a tile with one parameter set, because the parameters are used only
       in the drain.
   * - A write to ID, PAIR_COUNT or PAIR_CYCLES
     - SLVERR and nothing changes.
   * - A write to STATUS
     - OKAY in every phase. Bits 0 and 1 are cleared where the data is 1 and
       ``wstrb[0]`` is set, and every other bit is ignored.
   * - A write of 1 to OVERFLOW or WGT_ERR in the same cycle as a new event for that
       bit
     - The event wins and the bit stays set. OVERFLOW cannot be cleared while the core's
       overflow level stands, that is until a core reset.
   * - An access to an unmapped address (0x014 to 0x03C, 0x0C0 to 0xFFF)
     - A write gets SLVERR and changes nothing. A read returns 0 with SLVERR.
   * - ``wstrb`` on CONFIG, BIAS, SCALE and STATUS
     - Byte lanes whose strobe is 0 keep their value. SHIFT is in byte 0 and RELU in
       byte 1. A write with ``wstrb`` = 0 gets OKAY and changes nothing.
   * - Voxel and weight streams both offered in idle
     - Exactly one transfers, the one whose ready the idle pattern offers first, and which
       one that is is not specified. The other waits until the phase that the first opened
       ends.
   * - A voxel offered during a load or a drain
     - It waits. ``vox_ready`` is low in both phases.
   * - A weight beat offered while a tile is open
     - It waits until the drain starts.
   * - A weight load started during a drain
     - The load is tracked. When the drain and the clear end with the load still open,
       the unit enters the load phase and holds ``vox_ready`` low until ``wgt_tlast``.
   * - ``feat_ready`` or ``coord_ready`` held low
     - ``valid`` stays high and the data stable until the transfer. A full coordinate
       FIFO stalls the lookups, and ``vox_ready`` then falls. A stalled feature stream
       delays the end of the drain and the next tile.
   * - Coordinate and feature beats of one tile
     - When ``coord_ready`` has been held low, the tile's last coordinate beats can leave
       after its first rows. The order between the two streams is free.
   * - The 257th distinct parent of a tile
     - OVERFLOW is set and ``vox_ready`` stays low with the voxel held until a core
       reset. No rows of the tile are drained. The coordinates of its first 256 parents
       have been sent, and you must send the tile again after the reset.
   * - ``wgt_tlast`` before the 432nd beat
     - The load ends and WGT_ERR is set. The beats received are written.
   * - ``wgt_tlast`` after the 432nd beat
     - Beats past the 432nd are accepted and dropped, the load ends with the ``wgt_tlast``
       beat and WGT_ERR is set.
   * - A load without ``wgt_tlast``
     - The load stays open and ``vox_ready`` stays low until ``wgt_tlast`` or a core reset.
   * - A new load after any of these
     - It starts again at beat 0.

Resets at the ports
===================

A reset of one domain is entered at the edges E1 to E3 of that domain's clock, as
``spec.rst`` defines them under Resets, where its minimum length is also given. In short,
``rst`` rises at E2 and the flops take their reset values at E3. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Readies fall and what is lost
     - Readies rise again
     - What survives
   * - ``core_rst_n`` alone
     - ``vox_ready`` and ``wgt_tready`` fall at E2. Beats transferred up to E2 are
       accepted and then discarded. Of a weight load, the beats transferred up to E1 are
       written. ``feat_valid`` and ``coord_valid`` fall at E3, so a beat transferred at E3
       is delivered and every beat not yet transferred is lost, with the tile in progress.
     - Both stay low while the table clear runs, for at least 128 cycles after ``rst``
       falls. The idle pattern then starts, and each is first offered no later than 136
       cycles after ``rst`` falls.
     - The weight and partial-sum SRAM contents and every register-domain bit. WGT_ERR
       is set if a load was open. OVERFLOW stays as it was. The register interface keeps working
       throughout.
   * - ``reg_rst_n`` alone
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall at E2. ``axil_bvalid``
       and ``axil_rvalid`` fall at E3. Every request beat not yet served and every
       response not transferred by E3 is lost.
     - Within two ``reg_clk`` cycles after ``rst`` falls.
     - Every core bit and every stream transfer. The parameters take their reset values,
       which the rows drained after the reset use. Up to two rows in progress at the reset
       hold unspecified values. OVERFLOW is set again at the first edge after the release
       if the core's overflow level still stands. A weight error raised while the register
       domain is in reset is lost.
   * - Both, ``core_rst_n`` falling no later than ``reg_rst_n``
     - As for each reset alone.
     - As for each reset alone.
     - The weight SRAM contents only. Both sticky bits read 0 after the release.

A request offered in the first cycle after a reset ends is held by its sender until the
ready rises, as for any stream. After a core reset a register read in that cycle returns
STATUS with CLEAR set and PHASE idle.
