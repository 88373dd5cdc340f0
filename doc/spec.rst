============================
Concarneau-SCD specification
============================

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of the lidar
detection NPU, which carries two of them. It takes a stream of occupied input voxels,
finds the parents that each voxel feeds under a 3x3x3 kernel at stride 2, gives every
new parent an output index, and accumulates 16 output channels for each parent from the
voxel's 16 INT8 input channels. When a tile ends, every parent's row of sums is scaled
back to INT8 and sent out in index order.

The unit is one flat ASAP7 macro with top module ``scd`` and ten SRAMs. It closes at
1.06 GHz and is then recovered for leakage. What you see at the ports and registers is
specified in ``interface.rst``. Results are bit-exact against the reference model in
``model/scd_model.sv``, and accumulation is exact two's complement.

Data flow
=========

A voxel enters from the west edge. The parent generator emits its one to eight parents,
the hash unit looks each one up and returns its output index, and every (voxel, parent)
pair waits in the pair queue. The MAC array takes one pair every 8 cycles and adds its
contribution into the parent's row of partial sums. After the tile's last pair, the drain
reads the rows in index order and sends them east. The coordinate of every new parent
leaves east as soon as the parent has its index.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module
     - Function
   * - Voxel input
     - ``vox_in``
     - Registered valid/ready skid buffer for the voxel stream
   * - Parent generator
     - ``parent_gen``
     - One to eight parents a voxel, one a cycle, each with its kernel offset
   * - Hash unit
     - ``hash_unit``, ``hash_bank``
     - Four banks of 128 entries, index allocation, coordinate FIFO, overflow and
       table clear
   * - Pair queue
     - ``pair_queue``
     - Six entries of feature, parent index, offset and the first and last flags
   * - Weight loader
     - ``weight_loader``
     - AXI4-Stream beats into the two weight SRAMs, load length check
   * - MAC lane
     - ``mac_lane``
     - Signed 8x8 multiply with a column-compression tree and a split final adder
   * - MAC array
     - ``mac_array``
     - ``LANES`` lanes forming two 16-input dot products a cycle, clock-gated
   * - Accumulator
     - ``accumulator``
     - Row register, same-parent bypass, partial-sum read and write-back
   * - Drain
     - ``drain``
     - Bias, scale, rounding shift, ReLU and saturation, clock-gated
   * - Tile control
     - ``tile_ctrl``
     - Phase register, stream exclusion, clear and drain start, pair counters
   * - Registers
     - ``csr``
     - AXI4-Lite slave on ``reg_clk``
   * - Wrappers
     - ``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``reset_sync``
     - SRAM macros, ICG cells and reset synchronizers

Parent generator
================

The kernel is 3x3x3 with stride 2 and padding 1. On each axis an input coordinate *v*
feeds the parent *p* through kernel tap *k* when

.. math::

   v = 2p + k - 1, \qquad k \in \{0, 1, 2\}

An even *v* therefore has one parent, *p* = *v*/2 with *k* = 1. An odd *v* has two,
*p* = (*v* + 1)/2 with *k* = 0 and *p* = (*v* - 1)/2 with *k* = 2. A voxel's parents are
all combinations of its per-axis parents.

The output grid is 2048 x 2048 x 128, so a parent with x' or y' above 2047 or z' above
127 is dropped. This only happens at the upper edge (x = 4095 gives only x' = 2047 with
*k* = 2, and z = 255 gives only z' = 127 with *k* = 2). Every voxel keeps at least one
parent.

The kernel offset of a parent is

.. math::

   o = k_x + 3 k_y + 9 k_z, \qquad 0 \le o \le 26

A voxel's parents are issued one a cycle in increasing *o*. For example, the voxel
(3, 4, 0) has the parents (2, 2, 0) at *o* = 12 and (1, 2, 0) at *o* = 14, issued in that
order.

Hash unit
=========

The key *k* is the parent coordinate as ``coord_data[31:0]`` carries it (x' in bits 10:0,
y' in 22:12, z' in 30:24, the other bits 0). Two 9-bit hashes select two different
candidate banks, each with its own 7-bit start slot. Bit *i* of each hash is the parity of
the key bits that its mask selects::

   f0[i] = ^(k & M0[i])
   f1[i] = ^(k & M1[i])
   bank0 = f0[1:0]
   slot0 = f0[8:2]
   d     = (f1[1:0] == 2'b00) ? 2'b01 : f1[1:0]
   bank1 = bank0 ^ d
   slot1 = f1[8:2]

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - *i*
     - M0[*i*]
     - M1[*i*]
   * - 0
     - ``0x1210_1104``
     - ``0x4144_0140``
   * - 1
     - ``0x0422_8081``
     - ``0x0000_7061``
   * - 2
     - ``0x0000_102B``
     - ``0x6000_8510``
   * - 3
     - ``0x2008_3008``
     - ``0x2048_0001``
   * - 4
     - ``0x0200_41C1``
     - ``0x0900_1604``
   * - 5
     - ``0x6400_2024``
     - ``0x4501_0420``
   * - 6
     - ``0x6110_8010``
     - ``0x0300_0132``
   * - 7
     - ``0x4C00_1001``
     - ``0x2004_7001``
   * - 8
     - ``0x2000_0052``
     - ``0x0400_B022``

Each mask selects at most six key bits, so every hash bit is a three-level XOR tree between
the parent generator and the issue register. The masks spread patches, blocks, lines and
poles of parents evenly over the banks and start slots, which keeps probe runs short up to
the table's 256 parents. They are generated by ``scripts/hash_masks.py``.

Each 64-bit word of a ``fakeram7_128x64`` bank holds one entry, with the key in bits
31:0, the index in bits 39:32, the valid flag in bit 40 and zeros above.

A lookup probes both candidate banks in parallel, upward from each start slot modulo 128.
It is a hit when either run finds the key. It is a miss when both runs have met an
invalid slot or probed 128 slots. On a miss the key is inserted at the first invalid slot
of the candidate bank whose run is shorter, which keeps the runs of a filling table
short. When both runs have the same length, the bank with more invalid slots, as counted
by per-bank occupancy counters, takes the key, and bank0 wins a tie. The run of a full
bank is 128 slots, as long as a run can be, so a failed insertion is only possible with
both banks full and the table overflows only at the 257th parent of a tile.

One lookup is in flight at a time, while the hashes of the next parent are computed
alongside. Results therefore retire in the order in which the parents were issued. A
miss takes the next index (0 to 255) when it retires, so indices, coordinate beats and
rows follow the order of the untimed model. A first-probe hit returns its index within 6
cycles of the parent leaving the parent generator, and a first-probe miss inserts and
retires within 7.

A new parent's coordinate and index enter a four-entry coordinate FIFO, which feeds the
coordinate output register. A miss inserts and retires only when the FIFO has room.
Otherwise it waits, keeping its banks, and stalls the parent generator.

The pair that the hash unit passes on carries the feature, the index, the offset and two
flags. The first flag marks the pair whose lookup inserted the parent. The last flag marks
the pair of the last parent of the voxel that carried ``vox_last``.

A miss with 256 parents already in the table is an overflow. The overflow level is raised,
nothing more is issued, the voxel in hand is held and ``vox_ready`` stays low until a
core reset. The level is cleared only by the core reset.

The table is cleared by writing an all-zero word to every slot, 128 cycles with the four
banks in parallel. The clear runs after every core reset and after every tile, and the
index counter restarts at 0.

Pair pipeline
=============

``LANES`` sets the size of the array. It is 32 as planned and 16 at the least. Lanes 0 to
15 compute the even output channel of a slot and lanes 16 to 31 the odd one, so a pair
takes 256 / ``LANES`` cycles. The rest of this section assumes 32 lanes. With 16 lanes a
pair takes 16 slots, one channel a slot.

In weight slot *k* of a pair (*k* = 0 to 7), both weight SRAMs are read at address
8 *o* + *k*. Lane *j* of the even half multiplies feature byte *j* by byte *j* of
``u_wgt_even`` (output channel 2\ *k*), and lane *j* of the odd half multiplies it by
byte *j* of ``u_wgt_odd`` (channel 2\ *k* + 1). Each product is 16 bits, and a 16-input
dot product fits in 20 bits signed.

Each lane's multiplier reduces its partial products with a column-compression tree and
ends in a split final adder. The upper part of the sum is formed in advance as if a carry
arrived, through a binary-to-excess-1 converter, and a multiplexer picks it or the plain
upper part when the carry of the lower part is known (Faster and Low Power Twin Precision
Multiplier, section II and section III). That multiplier is unsigned, so the lanes add
the usual two's-complement sign correction to their partial products. The 16-input adder
tree of each half uses the same column compression and final adder.

Pipeline depth
--------------

The pipeline depth *D* is the number of cycles from the weight read of a slot to its
accumulate cycle. **D = 6 is the RTL's figure.** It is stated here only, and every other
rule in this document refers to *D*.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Cycle
     - Stage
     - Work
   * - 0
     - Weight read
     - Both weight SRAMs take the address 8 *o* + *k*
   * - 1
     - Operand register
     - Weight words and feature bytes are registered
   * - 2
     - Multiply
     - Partial products and the four 4x4 sub-array reductions of each lane, kept as a
       carry-save pair
   * - 3
     - Lane final add
     - The split final adder of each lane gives its 16-bit product
   * - 4
     - Tree
     - Column compression of each 16-input dot product to a carry-save pair
   * - 5
     - Dot product add
     - The 20-bit final adder of each dot product
   * - 6
     - Accumulate
     - 32-bit add with the same-parent bypass select into the row register

A 16-input tree with its final adder takes about 1,100 ps at RVT, and a 20-bit
carry-propagate add alone about 400 ps in this kit, so the lane product, the tree and
the dot-product add each take a stage. Every stage keeps slack for the later swap toward
RVT.

Accumulator
-----------

The accumulator counts its own slots at the accumulate stage, so accumulate slot *k* is
weight slot *k* plus *D*. It holds the current parent's 16 INT32 sums (512 bits) in a row
register.

The next pair's row is read from all four partial-sum SRAMs in accumulate slot -1. In slot
0 every channel loads its base value, which is zero for a first pair, the row register
itself when the index equals the previous pair's, and the SRAM data otherwise. Channels
2\ *k* and 2\ *k* + 1 add their dot products in slot *k*, except channels 0 and 1,
which take their base in slot 0 and add their dot products in slot 1 from a register.
This keeps the path from the SRAM's read data through the base select and a 32-bit add
out of one cycle, and changes no read, write or bypass. The slot -1 read is made only
when the base comes from the SRAM. Additions wrap in two's complement.

The finished row is written back to all four SRAMs in slot 0 of the following pair.
Whether a pair follows is decided in accumulate slot 7, and a pair already in the MAC
pipeline counts as following. When none follows, the row is written back in the next
cycle, and the next row read waits at least one cycle after that write. The row address
is the parent index. A parent's first pair is the one whose lookup inserted it, so the
partial-sum SRAMs need no clearing between tiles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - SRAM
     - Bits 32 *j* + 31 to 32 *j* (*j* = 0 to 3)
   * - ``u_psum[m]``, *m* = 0, 1
     - Channel 8 *m* + 2 *j*
   * - ``u_psum[2+m]``, *m* = 0, 1
     - Channel 8 *m* + 2 *j* + 1

The accumulator raises ``tile_end`` for one cycle when the row of the last-flagged pair
has been written back.

Throughput
----------

Within a tile the array sustains one pair every 8 cycles, with no bubble between pairs of
the same or different parents, whenever pairs are available. The six-entry pair queue
holds 48 cycles of MAC work, which absorbs the longer lookups of surface-like tiles (a
random patch about 60 voxels square and a few voxels thick), of dense blocks and of
lidar scenes filled toward the table's 256 parents (ground, walls, boxes, poles, scan
rings and sparse points), so these tiles sustain one pair every 8 cycles. The throughput
figure is

.. math::

   \text{pair cycles} = \frac{\texttt{PAIR\_CYCLES}}{\texttt{PAIR\_COUNT} - 1}

where both are registers of the interface. PAIR_CYCLES counts the core cycles from the
first pair's accumulate slot 0 to the last pair's, so the figure is exactly 8 for a tile
without a bubble. The target is at most 8.0 with 32 lanes.

Parents that collide on purpose give long probe runs, and the rate then follows the
lookups. Number the lookups of a tile *i* = 1 to *N* in issue order, one for each pair. A
lookup decides 3 + *p*\ :sub:`i` cycles after it starts, where *p*\ :sub:`i` is its probe
count. The next lookup starts in the cycle that a hit retires, or one cycle after a miss
retires, because the insert is written first. A hit's probe count is the position of the
key in its run (1 at the start slot). A miss's is the longer of its two runs, each counted
up to and including its first invalid slot, and 128 at most. With ``vox_valid`` held high
through the tile and ``coord_ready`` high, the array waits between two pairs only after the
queue has run empty, and then no longer than the later pair's lookup, so

.. math::

   \texttt{PAIR\_CYCLES} \le \sum_{i=2}^{N} \max\left(\frac{256}{\texttt{LANES}},\;
   3 + p_i + m_{i-1}\right)

where *m*\ :sub:`i-1` is 1 when lookup *i* - 1 was a miss and 0 otherwise. You can compute
every *p*\ :sub:`i` from the hashes, the insert policy and the parent order, so a testbench
can check the bound from the ports.

Weights
=======

A layer's weights are 432 beats (27 offsets x 16 output channels), offset-major, with
input channel *i* in byte *i*. Beat *n* holds offset *o* = *n* / 16 and output channel
*c* = *n* mod 16. It goes to weight SRAM *n* mod 2 (``u_wgt_even`` for 0) at address
*n* / 2, which is 8 *o* + *c* / 2.

A load is open from its first beat until the beat with ``wgt_tlast``. Beats past the
432nd are dropped. A weight error is raised when ``wgt_tlast`` comes on any beat other
than the 432nd, or when a core reset takes effect while a load is open. The error reaches
the sticky ``WGT_ERR`` status bit as a pulse of two core cycles.

Weights are accepted in idle and during a drain, never while a tile is open, because the
tile's pairs read the weight SRAMs until its last row is written back.

Tiles and phases
================

Tile control keeps one phase register (idle, load, tile, drain) with a ``load_open`` flag
and a ``clear_busy`` flag.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Phase
     - ``vox_ready``
     - ``wgt_tready``
     - Leaves when
   * - Idle
     - Offered in the idle pattern
     - Offered in the idle pattern
     - A voxel opens a tile, or a weight beat opens a load
   * - Load
     - Low
     - Follows the loader's room
     - The beat with ``wgt_tlast`` arrives, then idle
   * - Tile
     - Follows the input buffer's room
     - Low
     - The tile is finished, then drain
   * - Drain
     - Low
     - Follows the loader's room
     - Drain and clear are both done, then load if ``load_open`` is set, else idle

In idle the two readies are offered in a repeating pattern of four cycles: one cycle
``vox_ready``, one cycle neither, one cycle ``wgt_tready``, one cycle neither. A transfer
is seen one cycle after it happens, so the empty cycle after each offer keeps the two
streams from both transferring. A voxel accepted in idle opens a tile, and a weight beat
opens a load.

A tile is finished when the voxel with ``vox_last`` has been accepted and all its parents
issued, no lookup is outstanding, the pair queue and the MAC pipeline are empty, and the
last row has been written back. The drain and the table clear then start together.

A load that starts during a drain is tracked by ``load_open``. When the drain and the
clear end with ``load_open`` set, the unit enters the load phase and holds ``vox_ready``
low until ``wgt_tlast``, so a tile can never open under a load in progress.

On an overflow the unit stays in the tile phase with ``vox_ready`` low until a core
reset.

Drain
=====

The drain reads rows 0 to *N* - 1, where *N* is the number of parents that the tile
inserted. For each channel *c* it computes

.. math::

   v &= \mathit{acc}_c + \mathit{bias}_c \quad \text{(33 bits, exact)} \\
   p &= v \cdot \mathit{scale}_c \quad \text{(49 bits signed, exact)} \\
   r &= \begin{cases}
        p & \text{shift} = 0 \\
        \operatorname{sign}(p) \left\lfloor \dfrac{|p| + 2^{\text{shift} - 1}}{2^{\text{shift}}} \right\rfloor & \text{shift} > 0
        \end{cases} \\
   r &\leftarrow 0 \quad \text{if ReLU is enabled and } r < 0 \\
   y_c &= \min(127, \max(-128, r))

The bias is signed INT32, the scale unsigned 16 bits and the shift 0 to 63. The rounding is
half away from zero.

The even-channel drain lane handles channels 0, 2, ... 14 and the odd lane channels 1, 3,
... 15, one channel a cycle each, so a row leaves every 8 cycles while ``feat_ready`` is
high. The drain of *N* rows therefore takes at least 8 *N* cycles, and the next tile can
open after the longer of the drain and the 128-cycle clear. Rows leave in index order and
``feat_last`` marks row *N* - 1.

Parameter writes are refused while a tile is open or draining, so every row of a tile uses
one parameter set. The exception is a register reset alone, described under Resets, after
which up to two rows hold unspecified values.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_wgt_even``, ``u_wgt_odd``
     - ``fakeram_256x128``
     - 2
     - Weights of the even and odd output channels
   * - ``u_psum[0..1]``
     - ``fakeram_256x128``
     - 2
     - Sums of the even channels
   * - ``u_psum[2..3]``
     - ``fakeram_256x128``
     - 2
     - Sums of the odd channels
   * - ``u_hash_bank[0..3]``
     - ``fakeram7_128x64``
     - 4
     - Hash entries

The 256x128 macro is 16.72 x 84.0 µm and the 128x64 macro 16.72 x 21.6 µm, 9,871 µm² for
all ten. Both have their pins on one long edge in M4 and block M1 to M4. Every macro is
on ``core_clk``.

Their Liberty is typical-only, so every figure that rests on it is an estimate. Timing
applies a 10% derate on the macros, with late arcs and checks raised by 10% and early
arcs lowered by 10%. The clock-to-output of 218 ps then becomes 240 ps, and the setup and
hold of 50 ps become 55 ps. At 1.06 GHz a path from an SRAM output to a flop has
943 - 240 - 28 = 675 ps for its logic, wire and the flop's setup, and a path into an SRAM
has 943 - 55 - 28 = 860 ps, including the launching flop's clock-to-Q. At 1.2 GHz the same
paths have 565 ps and 750 ps.

The kit's model drives X on ``rd_out`` while ``ce_in`` is low and changes ``rd_out`` on a
write, so no unit relies on read data after the cycle that follows the read.
``fakeram7_128x64`` ships an empty stub, so the project provides its simulation model.

Clocks
======

The periods below are the 1.06 GHz grade's. The 1.2 GHz grade's are in the chapter on
speed grades, and every rule here scales with the core period.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 943 ps
     - Every unit except the registers, and every SRAM
   * - ``reg_clk``
     - 1,886 ps
     - The register interface. It is divided from the same source and rises with every
       second ``core_clk`` edge.

Setup is checked at SS, 0.63 V, 100 °C and hold at SS, TT and FF, each with 5% OCV. The
flow repairs hold at SS and FF, and TT lies between them. The
clock uncertainty is 28 ps for setup and 8 ps for hold. Both clocks enter as ports, so
the register interface receives its own clock at the boundary. The NPU delivers them with
their rising edges aligned at the pins.

The crossings between the clocks are synchronous and timed. Every path between them is a
single-cycle path of one core period, the closer of the two edge pairs, in both directions, with no
multicycle or false path between the clocks. The register domain samples the core only on
every second core edge, so a signal from ``core_clk`` to ``reg_clk`` must be a level or
last at least two core cycles. Multi-bit values such as the pair counters are sampled
whole, since all their bits cross in the same timed cycle.

The two trees share no path. The ``reg_clk`` tree is delayed at its root so that the mean
insertion delay of its sinks differs from the mean insertion delay of the ``core_clk``
sinks by at most 5% of the core period (47 ps at 1.06 GHz, 41.7 ps at 1.2 GHz) at every
corner. This keeps the hold
repair on the 775 parameter bits into the drain small.

``core_rst_n`` and ``reg_rst_n`` are asynchronous, and each drives only the first flop
of its synchronizer. Each is bounded to one period of its own clock at that flop, so that
a reset of the minimum length is seen with a cycle to spare, and carries no hold check.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs. Each passes a
two-flop synchronizer (``reset_sync``) clocked by its own domain's clock, which
synchronizes assertion as well as release. The output ``rst`` is a synchronous,
active-high reset for the domain, because no ASAP7 scan flop has an asynchronous reset.

Let E1 be the first edge at which the synchronizer captures the low pin. ``rst`` rises at
E2, and the domain is in reset from that edge. Each ready output of an input interface is
its ready flop ANDed with the inverse of ``rst``, the one gate allowed after a port flop,
so the readies fall at E2 and no transfer is accepted from E3 on. Every flop takes its
reset value at E3 and at each later edge while ``rst`` is high. Each clock-gate enable is
ORed with ``rst``, so the gated flops receive the E3 edge too. The input capture flops are
the exception, since their D input is the pin itself. A beat that they hold is ignored,
because the registered copy of the ready that qualifies it is reset. Release passes the
synchronizer in the same way.

Core reset alone
   Every core-domain flop returns to reset, and any tile in progress is abandoned without
   a drain. The hash table clear then runs and holds ``vox_ready`` and ``wgt_tready`` low
   until it is done. The weight and partial-sum SRAMs keep their contents. The register
   domain is unaffected, except that a weight load open at the reset raises a weight
   error. The overflow level and the pair counters return to zero.

Register reset alone
   Every register-domain flop returns to reset. The parameters take their reset values
   and both sticky status bits return to 0. An AXI4-Lite response outstanding at the
   reset is dropped, so ``reg_rst_n`` must be asserted only with the register fabric idle
   or in reset. The core keeps running. Rows that the drain processes after the reset use
   the reset values. Up to two rows in progress at the reset hold unspecified values.

Both resets
   When ``core_rst_n`` falls no later than ``reg_rst_n`` and both meet their minimum
   lengths, every register of the unit returns to reset and both sticky status bits read
   0 after the release, because the core's weight-error event ends before the register
   domain leaves reset. After scan shift you must apply both resets before
   functional traffic.

Each reset has a minimum length on its pin, counted in cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Reset
     - Cycles
     - What they cover
   * - ``core_rst_n``
     - 1
     - The pin is asynchronous, so its fall can miss the nearest edge
   * -
     - 2
     - The two synchronizer stages, E1 and E2
   * -
     - 3
     - Edges E3 to E5. Every flop, gated flops included, takes its reset value at E3. The
       two-stage stretch that carries the weight error of an open load to the register
       domain runs through the reset and has settled by E5, also from a random start.
   * -
     - 2
     - Margin
   * -
     - **8**
     - Minimum length
   * - ``reg_rst_n``
     - 1
     - The pin is asynchronous, so its fall can miss the nearest edge
   * -
     - 2
     - The two synchronizer stages
   * -
     - 1
     - Edge E3, at which every register flop takes its reset value and the response
       registers drop their handshake. The register domain has no clock gates.
   * -
     - **4**
     - Minimum length

Eight core cycles are the same time as four ``reg_clk`` cycles, so one pulse of that
length on both pins meets both minimums. The table clear of 128 cycles follows every core
reset and keeps the readies low while it runs, so the reset length does not have to
cover it.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - The grade's core period and twice it
     - ``scan_en`` = 0, port budgets as in the interface specification
   * - ``shift``
     - Both 5 ns
     - Every port, ``scan_en`` included, 40% of the period each way

Scan is full. Every flop is a scan flop, stitched into eight chains from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes the two clocks. Chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``reg_clk`` flops. The MAC lanes and the drain are gated by ICG cells (wrapper
``clock_gate``) whose test enable is tied to ``scan_en``, so every gated flop shifts. The
RTL ties ``scan_out`` low. The chains are stitched by location after global placement and
stitched again in clock-tree order once the tree is built, so that consecutive flops share
a clock leaf and the shift paths need no hold buffers.

Power and threshold voltages
============================

The static IR drop must stay within 2% of the supply on each rail. The analysis uses
3.5 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, 27 mW for the ten, with
the logic's power taken from the activity of the workload run. The macro is one flat
level, so the full 2% is its own share, and the NPU's grid above its M9 pins is budgeted
outside it.

RVT is the primary threshold voltage, used for flops and clock buffers, and repair may
use LVT and SLVT. After timing closes, leakage recovery swaps cells toward RVT by slack
until SLVT is at most 35% of the cells and RVT at least 30%, with setup and hold still
met. The Vt mix and the TT leakage are reported for both the closed and the recovered
database. The paths that the keep-out lengthens hold the least slack for RVT swaps.

Port budgets
============

Every input pin goes straight into a capture flop with no logic and no enable
multiplexer. Every output pin is driven directly by a flop, except the readies of the
input interfaces, which pass the reset gate. The ready inputs of the output streams
(``feat_ready``, ``coord_ready``, ``axil_bready``, ``axil_rready``) are the one exception
on the input side. Each feeds the load enable of its output register directly, so that
the stream keeps valid/ready with one transfer a cycle. Those paths must fit the internal
input budgets below, given here at 1.06 GHz. The 1.2 GHz budgets are in the chapter on speed
grades.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Internal budget
   * - Core input to the first flop
     - 943 - 425 - 28 = 490 ps
   * - Core flop to output
     - 943 - 380 - 28 = 535 ps
   * - Register interface, each way
     - 1886 - 1040 - 28 = 818 ps

The handshake inputs of the output streams take the input budget, and the handshake
outputs of the input streams take the output budget.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle (width *W*, height *H*) at 52% starting utilization, fixed
at RTL freeze:

.. math::

   A_\text{core} = \frac{A_\text{cells} + 9871\ \mu\text{m}^2}{0.52}, \qquad
   W = \sqrt{1.5\, A_\text{core}}, \qquad H = \frac{W}{1.5}

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Synthesized cell area, plain flops
     - 6,820.5 µm²
     - ``make synth`` of the frozen RTL (55,502 cells, all RVT)
   * - Cell area *A*\ :sub:`cells` with the scan flops swapped in
     - 7,683.0 µm²
     - Floorplan of run 6
   * - Core
     - 224.964 x 149.850 µm, 33,710.9 µm²
     - Floorplan of run 6
   * - Die, with a 2 µm margin snapped to the site and row grid
     - 229.028 x 154.019 µm, 35,274.7 µm²
     - Floorplan of run 6
   * - Keep-out
     - 44.982 x 37.260 µm
     - *W* / 5 by *H* / 4 on the site and row grid

The outline is fixed with the RTL freeze below, and the flow sets the die and core to it
(``DIE_AREA``, ``CORE_AREA``) instead of sizing the core from synthesis. The scan flops
were swapped in before the outline was computed, so the 52% counts the cells that are
placed. ``scripts/check_floorplan.tcl`` measures the starting utilization on the placed
database. The outline first stated at the freeze, 228.894 x 153.929 µm, came from the
netlist of runs 4 and 5, which was synthesized outside ``make synth`` with LVT and SLVT
cells allowed. ``make synth`` maps to RVT alone and gives the figures above, the same in
two synthesis runs.

RTL freeze
----------

The RTL is frozen. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names that reason. The outline above stays fixed
unless such a change moves the cell area by more than the floorplan checks allow.

Keep-out
--------

The north-east corner, a fifth of the width by a quarter of the height, is reserved for
the NPU's thermal and process monitor. It carries a hard placement blockage and routing
blockages on M1 to M7, so only M8 and M9 power straps cross it. A macro's halo may
overlap it, since both only keep cells out.

Placement
---------

Every SRAM stands upright, with its signal pins on a vertical edge. A 256x128 macro has all
of its pins on one 84 µm edge on M4, which runs east to west in this kit. Turned on its
side, the same pins lie on an edge parallel to the M4 tracks, and the router found no
access point for them (run 3). Upright, every pin is reached from the channel in front of
its edge.

Two upright 256x128 macros cannot share a column, since 2 x 84 µm exceeds *H*. The seven
macro columns therefore run west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Column
     - Macros
     - Pins face
   * - Hash column
     - ``u_hash_bank[0..3]``, stacked
     - East
   * - Weight pair
     - ``u_wgt_even``, ``u_wgt_odd``
     - West, east
   * - First partial-sum pair
     - ``u_psum[0]``, ``u_psum[1]``
     - West, east
   * - Second partial-sum pair
     - ``u_psum[2]``, ``u_psum[3]``
     - West, east

The hash column is 86.7 µm tall, with two M4 tracks (0.096 µm) between its banks. It is
centered on the horizontal axis and sits a 14 µm channel from the west edge, so that the
voxel and weight pins reach the logic past it. The two macros of each pair stand back to
back, the west one facing west and the east one facing east. The width east of the hash
column is shared equally among four pin channels and the three pairs, so that each channel
faces two pin edges:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - Pin edges
     - Logic
   * - A
     - Hash banks, ``u_wgt_even``
     - Voxel input, parent generator, hash unit, pair queue, weight loader, lanes 0 to 15
   * - B
     - ``u_wgt_odd``, ``u_psum[0]``
     - Lanes 16 to 31, accumulator
   * - C
     - ``u_psum[1]``, ``u_psum[2]``
     - Accumulator, drain
   * - D
     - ``u_psum[3]``, east pins
     - Drain lanes and output registers

The pairs are centered on the axis, but their 2 µm halos end a row below the keep-out's
south edge, so the second partial-sum pair passes under the keep-out and the rails of the
last row under it still run unbroken to the straps west of the keep-out. That row holds no
sites east of the keep-out's west edge, because the rail along the keep-out's south edge has
no via stack there (its M3 and M4 pads would enter the blockages), and cells in that stretch
would draw their supply along 45 µm of M1 and M2. At the run-4 outline the pairs
span 25.9 to 109.9 µm above the core's south edge and leave a 25.9 µm strip below and a
39.7 µm strip above them. Both strips join channels A, B and C, so the feature broadcast
and the products reach the accumulator without crossing a macro. Channel D meets the keep-out at its north end and joins the rest
only through the south strip, or over the second partial-sum pair on M5 to M7, which every
signal may cross.

No output register is fenced. The placer keeps most of the drain's output register near
the east pins (mean x 198 µm in run 4), but the coordinate output register stays in
channel B (mean x 104 µm), between the hash unit and the pins, so ``coord_ready`` crosses
half the die to reach it (review row S7). Macros are placed by queries
on instance names, never by coordinates copied from a run.

Pin channels
------------

A pin channel between macros must be at least 17 µm wide. A 256x128 macro has 266 signal
pins on its edge besides its clock (128 read data, 128 write data, 8 address bits, chip
enable and write enable), so a channel that faces two such edges carries about 532
signals. Most of them run north or south to logic beyond the macro row, on the vertical
layers M3, M5 and M7, which offer 27.8, 20.8 and 15.6 tracks per µm (64.2 together).
Keeping them to half of those tracks, which leaves the rest for the M5 and M7 straps, the
clock and the cells' own wiring, takes 532 x 2 / 64.2 = 16.6 µm, rounded up to 17 µm.

The west channel carries the input pins past the hash column, about 170 signals beside
it, and keeps 14 µm, well above the 5.3 µm that the same rule gives.

Floorplan checks
----------------

The arrangement holds while every channel keeps its 17 µm and the partial-sum pairs fit
under the keep-out:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Check
     - Condition
     - Holds from
     - At run 2
   * - Four 17 µm channels
     - *W* ≥ 14 + 16.72 + 3 x 33.49 + 4 x 17 = 199.2 µm
     - 3,885 µm²
     - 224.7 µm, channels 23.4 µm
   * - Pairs under the keep-out
     - 0.75 *H* ≥ 84 + 2.27 µm
     - 449 µm² (*H* = 115.0 µm)
     - 112.2 µm

A pair is 33.49 µm wide, two macros and one site between them. Below 3,885 µm² of cells
the outline at 52% cannot hold the macros in this arrangement, and the floorplan has to be
designed and reviewed again.

Pins
----

Pins on the west and east edges use M4 and pins on the south edge use M5, both at a
0.048 µm track pitch. No macro lies flush with an edge, so each side is free along its whole
length. The west and south pins keep 2 µm from each corner, and the east pins run from the
south-east corner to 2 µm below the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 24 12

   * - Edge
     - Ports
     - Pins
     - Usable length at run 2
     - Pitch
   * - West
     - Voxel stream (163), weight stream (131)
     - 294
     - 149.9 µm
     - 0.51 µm
   * - East
     - Feature stream (139), coordinate stream (42)
     - 181
     - 112.2 µm below the keep-out
     - 0.62 µm
   * - South
     - AXI4-Lite (106), clocks and resets (4), scan (17)
     - 127
     - 224.8 µm
     - 1.77 µm
   * - North
     - None
     - 0
     -
     -

Power grid
----------

The grid has M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh, with macro grids over
the SRAMs. Straps below M8 stop at the keep-out. Signals route on M1 to M7.

Spare cells
===========

The base layers carry spare cells, so that a small functional change after the base layers
are made can be made in metal only. The spares are physical cells that the flow adds after
global placement (``flow/spare_cells.tcl``). They are not in the RTL, and the function of
the macro does not depend on them.

Clusters
--------

The spares sit in clusters of 16 cells, each in one row, with the two flops side by side
near the middle. Every cluster holds the same mix, all RVT:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Cells
     - Master
     - Use in a fix
   * - 2 flip-flops
     - ``SDFHx1_ASAP7_75t_R``
     - A register bit, a pipeline stage or a 2-bit state
   * - 2 inverters, 1 buffer
     - ``INVx2``, ``BUFx2``
     - Polarity, a select inverter, a local driver, hold delay
   * - 2 NAND2, 2 NOR2
     - ``NAND2x1``, ``NOR2x1``
     - AND and OR terms of an enable, a condition or a synchronous reset
   * - 1 AOI21, 1 OAI21
     - ``AOI21x1``, ``OAI21x1``
     - A set or clear term of a register's next state
   * - 1 XOR2, 1 XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - A compare bit or a parity term
   * - 1 AO22
     - ``AO22x1``
     - A 2-to-1 multiplexer with a spare inverter on its select, since the library has
       no multiplexer cell
   * - 1 TIEHI, 1 TIELO
     - ``TIEHIx1``, ``TIELOx1``
     - The cluster's own constants

The mix covers a one-bit control fix in one cluster: a flop with a set, clear or hold term
(AOI21 or OAI21 with an inverter), its synchronous reset (NOR2), an enable (NAND2, NOR2) or
a select between two values (AO22). The flops are the design's scan flop, so a spare flop
shifts like every other flop.

Every standard cell of the design must lie within 20 µm of a cluster that holds a
flip-flop, and every design flop within 20 µm of a spare flop on its own clock. The
distance is taken in x plus y, from the cell's centre to the centre of the spare flop,
because a metal-only change routes in x and y. This reach sets the number of clusters. The
logic lies in bands and channels between the SRAMs: the south band is 24 µm tall, the
north band 38 µm, and the channels between the SRAM pairs 19 µm wide. Across its whole
width, one cluster covers 15 µm of such a channel and 10 µm of the south band, and the
north band needs two rows of clusters. These shapes therefore need more clusters than an
open area of the same size.

The flow samples the free rows every 2.16 µm and chooses cluster places on every eighth
row. Each step takes the place that reaches the most samples still unreached, and once
every sample is reached, any cluster that the others make redundant is dropped. A sample
counts as reached within 17.1 µm of the middle of a cluster's flop pair, which leaves
2.16 µm for the sampling and 0.675 µm from the middle to each flop's centre.

A cluster's flops take the clock of the design flops within 24 µm of it: one flop on each
clock where both clocks are present, and both on the one clock present otherwise
(``core_clk`` where there is none). The register interface's flops lie among the drain's,
so the clusters there carry one flop of each clock. Both grades have the same floorplan
and the same cluster places, but their flops land in slightly different places, so a
cluster's clocks can differ between the grades. The spare-cell map of each grade, written
with the views, gives every spare's place and the clock leaf of each spare flop.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Both grades
   * - Clusters
     - 78
   * - Spare cells
     - 1,248 (16 a cluster), about 2% of the logic cells
   * - Spare flip-flops
     - 156
   * - Area
     - 161 µm², 0.5% of the core

No spare lies in the keep-out or in an SRAM or its 2 µm halo. The spares are named
``spare_cNN_KIND`` (``spare_c07_dff0``, ``spare_c07_nand21``, ``spare_c07_tielo0``), with
clusters numbered from the south-west corner row by row. ``make spare-check`` measures
the counts, the clocks and the reach on a placed or final database.

Connections
-----------

Each spare gate has every input tied to its own cluster's TIEHI or TIELO, and its output
left unconnected. The NAND2, AOI21, OAI21 and AO22 inputs go to the TIEHI (14 loads), and
the other gates' inputs and the flops' D to the TIELO (13 loads).

Each spare flop has D tied to its cluster's TIELO, SE on the scan-enable net of the
nearest design flop, and SI and QN in a scan chain. The design flops are stitched after
global placement, and the spare flops join the chains just before detailed placement, each
just ahead of the nearest design flop of its clock, so that a spare drives a short scan hop
and never ends a chain. After the tree is built, every chain is stitched again along the
tree's leaves with the same rule for the spares. A ``reg_clk`` spare therefore sits in
chain 7. A spare flop that drove a long hop would be sized up by repair, which a spare must
never see. CLK is connected to the root of the flop's clock before the tree is built, so
the tree builder puts every spare flop on an ungated leaf.

The spares are placed FIRM, so no later placement moves them. Every spare gate and tie
cell is ``dont_touch``, so no repair resizes, buffers or removes it. The spare flops are
not: a ``dont_touch`` load stops buffering on the design net that feeds its scan input
(RSZ-3006), and the tree builder cannot connect a ``dont_touch`` sink (ODB-0370). Only the
chain reaches a spare flop, with a short wire and a full period of slack, so no repair has
cause to size it, and the leakage recovery only swaps LVT and SLVT cells. ``make
spare-check`` confirms every spare's master on the final database. Cell counts,
utilization, the Vt mix and leakage are reported for the logic without the spares, and for
the spares apart (``make targets``).

Metal-only changes
------------------

The base layers that are handed off are those of each grade's recovered database, so a
change starts from the recovered database and is made and signed off once for each grade.
It keeps every cell, filler and tap with its master, Vt, place and orientation. It may
change signal wires and vias on M1 to M7 and V1 to V6. It must leave unchanged the supply
rails and straps with their vias, M8, M9, V7 and V8, the pins, the outline, the keep-out's
blockages and the clock tree. A spare flop keeps its clock leaf, its scan enable and its
place in the chain, so its use rewires only D and adds loads to QN, which still feeds the
chain.

A change is made as follows:

1. Change the RTL in a copy, synthesize it, and find the registers and gates that differ.
2. Pick the spares nearest to the logic that they join, with flops on the register's own
   clock. Disconnect their inputs from the cluster's ties, connect them to the new
   signals, and connect their outputs.
3. Route the changed nets incrementally, with every cell held, and extract.
4. Sign off with ``[frozen]`` keeping the base layers, ports, pins, pin order, outline and
   clock tree, and the layers M8, M9, V7 and V8, against the recovered database, and with
   ``equiv`` and the testbench against the changed RTL.

Pick the spares on the final database or the spare-cell map, because distances read at
global placement differ by up to 100 µm from the final ones. A change often joins logic in
two places, so it may take gates from two clusters. Make the change on the frozen netlist
and prove it with ``equiv`` against the synthesized changed RTL, because resynthesis of even
a one-bit change moves hundreds of cells elsewhere and cannot serve as the layout. Spare
gates and ties must lose ``dont_touch`` while they are rewired (ODB-0370) and get it back
after. A read path into an unused register bit is a multiplexer input like any other, so
the new term is gated by the register's address decode.

A spare flop sits on an ungated leaf. A register added in a gated unit (the drain, the MAC
lanes) is therefore built on the free-running clock with the clock gate's enable as its
hold term, one AO22 and one inverter, so that it changes only on the cycles that the
gated clock would give it. Every added register also needs its domain's synchronous reset
term, because the scan flop has no reset.

The closure keeps no timing reserve for a fix. A spare gate placed in an existing path
costs about 25 ps at SS, and the wire to a spare 20 µm away adds about 3.5 fF, which costs
the driving gate about 3 ps for each fF at SS. A fix that puts a gate into a path therefore
needs about 40 ps of setup slack on it, and one that only taps a net about 15 ps on the
paths through that net. The paths with less at sign-off are given in the run records: at
1.2 GHz they include the register interface's parameters into the drain, the accumulate
add and the hash unit's lookup result. A new register between the two clocks has the hold
of a crossing whose tree means may differ by up to 5% of the core period, and the spare
BUFx2 and inverter pair serve as hold delay there.

Speed grades
============

The macro comes in two speed grades from one RTL, one floorplan and one set of scripts:
``scd``, the 1.06 GHz grade of release 1.0, and ``scd_fast``, a 1.2 GHz grade that drops
into the same slot. Both have the same function, pins, outline (229.028 x 154.019 um),
keep-out, power grid and pipeline, and each is closed and then recovered for leakage. The
grade is a variable of the flow and the constraints (``mk/grade.mk``), not a copy: it names
the period, the synthesis target, the build folder, the design file with the grade's
clocks and the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``scd`` (1.06 GHz)
     - ``scd_fast`` (1.2 GHz)
   * - ``core_clk`` period
     - 943 ps
     - 833 ps
   * - ``reg_clk`` period
     - 1,886 ps
     - 1,666 ps
   * - Stream inputs, maximum external delay (45.1% of the core period)
     - 425 ps
     - 376 ps
   * - Stream outputs, maximum external delay (40.3%)
     - 380 ps
     - 336 ps
   * - Register interface, each way
     - 1,040 ps
     - 1,040 ps
   * - Scan shift (``shift`` mode)
     - 5,000 ps, ports at 40%
     - 5,000 ps, ports at 40%
   * - SRAM power for IR drop, 256x128 / 128x64
     - 3.5 / 1.5 mW
     - 3.97 / 1.70 mW
   * - Constraints
     - ``constraints/scd.sdc``, ``func.sdc``
     - ``constraints/scd_fast.sdc``, ``func_fast.sdc``
   * - Design file
     - ``design.json``
     - ``designs/scd_fast.json``
   * - Sign-off configurations
     - ``signoff/scd.toml``, ``scd_recovered.toml``
     - ``signoff/scd_fast.toml``, ``scd_fast_recovered.toml``
   * - Build folder, make target
     - ``build/``, ``make signoff``
     - ``build/fast/``, ``make signoff-fast``

Both grades' functional timing is ``constraints/timing.sdc``, which the grade's file reads
after setting the core period and the two stream budgets. The clocks, uncertainty, derates,
drivers, loads, reset bounds and scan-port budgets are the same rules at both grades. The
register interface keeps 1,040 ps each way at 1.2 GHz because its delay outside the block is
wire, which does not shrink with the clock.

Clocks and port budgets at 833 ps
---------------------------------

Setup is checked at SS and hold at SS, TT and FF, as at 1.06 GHz. The internal budgets
become:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - ``scd``
     - ``scd_fast``
   * - Core input to the first flop
     - 943 - 425 - 28 = 490 ps
     - 833 - 376 - 28 = 429 ps
   * - Core flop to output
     - 943 - 380 - 28 = 535 ps
     - 833 - 336 - 28 = 469 ps
   * - Register interface, each way
     - 1886 - 1040 - 28 = 818 ps
     - 1666 - 1040 - 28 = 598 ps
   * - Flop to flop in ``core_clk``, clock to Q, logic and setup
     - 943 - 28 = 915 ps
     - 833 - 28 = 805 ps
   * - Port registers from their clock's mean arrival (5%)
     - 47.2 / 94.3 ps
     - 41.7 / 83.3 ps
   * - Difference of the two tree means (5% of the core period)
     - 47.2 ps
     - 41.7 ps

The register interface's internal budget falls by 220 ps, more than its period's share,
because the external 1,040 ps stays. Timed against the 1.2 GHz constraints at SS, run 12's
closed database keeps +369.2 ps on the register inputs and +210.3 ps on the register outputs,
+234.9 ps on the coordinate outputs beside the keep-out, +91.1 ps on the feature outputs and
+96.0 ps on the voxel and weight inputs, so no port path but the two ready inputs below
needs work at 1.2 GHz.

Each pipeline stage of the pair pipeline, the accumulator, the hash unit and the drain has
805 ps at 1.2 GHz against 915 ps at 1.06 GHz for clock to Q, logic and setup, 12% less. The
stage boundaries, the pipeline depth *D* = 6, the hash lookup's 6-cycle first-probe hit, its
7-cycle first-probe miss and the rate of one pair every 8 cycles are the same at both grades.

IR drop at 1.2 GHz
------------------

The static IR drop must stay within 2% of the supply on each rail at both grades. At
1.2 GHz the analysis uses 3.97 mW for each 256x128 macro and 1.70 mW for each 128x64 macro,
the 1.06 GHz figures scaled by the clock and rounded up, 30.6 mW for the ten against
27.0 mW. The logic's
power scales with the clock too. Release 1.0 measured 1.67% on VDD and 1.61% on VSS at
1.06 GHz, so a drop that grows with the total current would reach about 1.89% at 1.2 GHz,
inside the 2% but with 0.11% to spare. The leakage grows with the LVT and SLVT share as
well, and the clock tree and hold buffers come after placement. The drop is measured early
on the grade's placed database with ``make power-sources`` and sign-off's IR check, and
decided on its closed and recovered databases. Where a rail does not hold 2%, the grid is
strengthened below M8 for the grade, so that the M9 pins and the bump pattern stay the same
at both grades.

Sign-off's IR check needs a routed database, so the first figure came from run 12's closed
database under the grade's configuration: the logic's power from the workload at 833 ps and
the scaled SRAM power. It gave 1.88% on VDD and 1.82% on VSS, both at the hash banks, against
1.67% and 1.61% at 1.06 GHz. The grade therefore starts with release 1.0's grid.

Threshold voltages by plan
--------------------------

Vt is the main means of closing the grade, because the outline and floorplan stay and the
RTL's stages are fixed. The plan for ``scd_fast`` (``SCD_EARLY_DONT_USE`` in
``mk/grade.mk``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - May use
     - Why
   * - Synthesis
     - RVT
     - The netlist starts at the primary Vt, mapped to 833 ps, so that every later swap is
       one that a timed path asked for.
   * - Floorplan repair, placement, repair after the clock tree
     - RVT, LVT
     - These steps see no routed wires. The floorplan repair has no wire load at all, so
       a swap that it makes may not be needed once the cells are placed.
   * - Repair on global routes
     - RVT, LVT, then SLVT
     - A first setup pass may use LVT only. SLVT then serves only the endpoints that LVT
       could not close, with the same 20 ps margin as at 1.06 GHz.
   * - ECO repair on the routed database
     - RVT, LVT, SLVT
     - What detailed routing leaves, on extracted parasitics.
   * - Leakage recovery
     - toward RVT
     - The same stage as at 1.06 GHz swaps cells back toward RVT by slack, keeping
       setup and hold met.

The hand-off database must hold SLVT at most 35% and RVT at least 30% of the logic cells.
The 1.06 GHz grade keeps its release 1.0 plan: synthesis at RVT, every repair free to use
LVT and SLVT.

Paths that do not fit 833 ps at RVT
-----------------------------------

Run 12's closed database (the 1.06 GHz release, 94.65% RVT) was timed at SS against the
1.2 GHz constraints with ``scripts/path_groups.tcl``: as built, and then with the logic
cells swapped to LVT or to SLVT. The swap leaves the flops, clock gates and clock-tree cells
as built (``SCD_PATHS_SCOPE=data``), because those are the cells that the repairs leave
alone, and the constraints are read after the swap. 1,162 endpoints miss as built, 152 with
the logic at LVT and 8 with it at SLVT. The failing endpoints, grouped by the units of their
start and end points:

.. list-table::
   :header-rows: 1
   :widths: 30 9 10 10 10 31

   * - Start to end
     - Endpoints
     - Worst, as built
     - Worst, logic at LVT
     - Worst, logic at SLVT
     - How it closes
   * - ``u_csr`` to ``u_drain``: the shift setting into the drain's shifter and range check
     - 47
     - -105.4 ps
     - -45.2 ps
     - met
     - Vt: SLVT on the shifter
   * - ``u_mac_array``: lane final add and dot-product tree
     - 69
     - -80.7 ps
     - -38.4 ps
     - met
     - Vt: LVT, and SLVT on one tree path
   * - ``u_hash_unit``: from a bank port's ``result_end`` into the bank write data
     - 284
     - -76.2 ps
     - -15.2 ps
     - met
     - Vt: LVT, and SLVT on the worst 22 paths
   * - ``u_accumulator``: the 32-bit add with the same-parent bypass select
     - 16
     - -71.1 ps
     - -0.6 ps
     - met
     - Vt: LVT, and sizing or SLVT on one path (see below)
   * - ``u_hash_unit`` to ``u_pair_queue``: from ``result_end`` into the queue entries
     - 311
     - -58.7 ps
     - met
     - met
     - Vt: LVT
   * - ``u_parent_gen``: from the voxel coordinate to the output feature register
     - 105
     - -55.2 ps
     - met
     - met
     - Vt: LVT
   * - ``u_drain``: from the bias select into the biased value
     - 28
     - -49.4 ps
     - met
     - met
     - Vt: LVT
   * - ``u_mac_array`` to ``u_tile_ctrl``, ``u_accumulator``, ``u_pair_queue``: from
       ``dot_valid`` and ``wgt_rd_en``, which fan out to the counters, the row register
       and the queue entries
     - 159
     - -45.3 ps
     - -40.9 ps
     - met
     - Vt: SLVT on the enables' buffer trees into the accumulator
   * - ``u_core_reset`` to ``u_tile_ctrl``: the synchronized reset into the counters
     - 50
     - -40.9 ps
     - met
     - met
     - Vt: LVT
   * - ``coord_ready`` to ``u_hash_unit``: the coordinate FIFO's count
     - 36
     - -34.8 ps
     - met
     - met
     - Vt: LVT
   * - ``feat_ready`` to ``u_drain``: the feature output register's load enable
     - 57
     - -31.3 ps
     - -62.5 ps
     - -3.6 ps
     - Not by Vt alone: placement and sizing of the enable's buffer tree
       (see below)

No SRAM read or write path misses at 833 ps as built, and neither does any output port.
Every group but ``feat_ready`` closes by Vt on run 12's own placement and routing, most by
LVT, and five need SLVT on their worst paths. No path group needs an RTL change on this
evidence. A change is made only if a placed or routed path of the grade shows that the Vt
budget and sizing cannot close it, and the report that shows it is then named here and in
the design review.

``feat_ready`` enters at the east edge and loads the enable of every bit of the feature
output register, so its path is an input buffer and a fan-out tree. With the logic at LVT
it misses by more than as built, and at SLVT it still misses by 3.6 ps on 8 endpoints.
Its endpoints are port registers, so the repair on global routes sizes and buffers that
tree, the placement keeps the feature register near its pins, and the register's clock may
arrive up to the port-register limit (41.7 ps) after the tree's mean, as any port
register's may.

The two fixed latencies at 833 ps
---------------------------------

The accumulate stage (the 32-bit add and the same-parent bypass select in one cycle) and the
hash lookup (index within 6 cycles of a first-probe hit) are fixed by the architecture at
both grades.

- Accumulate. In run 12 the worst accumulate path runs from the row register
  (``row[1][12]``) through the bypass select and the 32-bit add into the row register
  (``row[15][23]``), 15 driving cells. It misses 833 ps by 71.1 ps as built, by 0.6 ps
  with the logic at LVT, and passes with it at SLVT. The stage therefore needs its add and
  bypass select at LVT, with sizing or SLVT on the few cells that close the last
  picoseconds. The add and select stay in one cycle.
- Hash lookup. The worst lookup path in run 12 starts at a bank port's ``result_end``
  register and ends at the bank write data, 13 driving cells. It misses 833 ps by 76.2 ps
  as built and by 15.2 ps with the logic at LVT, and passes at SLVT. The path into the
  pair queue misses by 58.7 ps as built and passes at LVT. No SRAM read path of the hash
  banks misses as built. The lookup's stages, and with them the 6-cycle first-probe hit
  and the 7-cycle first-probe miss, therefore hold at 1.2 GHz with LVT on the lookup's
  logic and SLVT on its worst compare paths, and no stage is added.

Implementation
==============

The flow is OpenROAD-flow-scripts on ``asap7`` with ``CORNER = WC`` for synthesis and
``CORNERS = slow fast`` for repair. The project's own Tcl hooks cover the floorplan and
pins, the power grid, the scan swap and stitch, the clock tree with M5 clock wires,
post-tree repair with the constraints sourced again, and a final ECO stage on the routed
database. Leakage recovery is its own scripted stage on the closed database. The design
has one level, ``scd``, with the configuration ``signoff/scd.toml``, and the recovered
database has its own configuration, ``signoff/scd_recovered.toml``, on the same RTL.

The flow repairs timing after the clock tree on placement parasitics and again after
global routing on its parasitics (``flow/global_route_repair.tcl``), so that detailed
routing starts with slew, capacitance and setup met. The global-route repair reads the
constraints again on the routed tree, fixes slew and capacitance with a 10% margin, repairs
setup with a 20 ps margin, because detailed routing lost 24 ps against global routing in
run 6, and repairs hold. At 1.2 GHz a last setup pass follows, without new buffers or clones,
then hold and slew repair again (``SCD_GRT_LAST_SETUP``): the hold buffers, once legalized
and routed, had taken setup from +1.6 ps on the repair's estimate to -13.5 ps (run 18), and
the last pass brought the stage's end from -13.4 to -1.1 ps (run 21).

Three steps on the global routes reshape the clock tree before that repair. The clock gates
stay on the tree level where the tree step hung them, unless a move brings the worst port
register inside its limit, because a move shifts every register of the gated tree against
the timing that the tree step repaired. Then, where an input port's paths still miss the
margin after the slew repair, the leaf of each capture register is delayed by one buffer,
as long as the worst port register stays inside its limit and the paths out of the leaf's
registers gain from it too. At 1.2 GHz this moves the feature output register's clock
after the tree's mean, which the ``feat_ready`` paths need (`Paths that do not fit 833 ps at
RVT`_). A third step balances the two trees again at the root of ``reg_clk``. The tree step
sets the length of the ``reg_clk`` root chain against the ``core_clk`` tree on the
placement estimate, and the gate balance on the global routes can move the ``core_clk`` tree
by tens of picoseconds (run 19: the means 21.3 ps apart at SS after the tree step, 35.2 ps
on the global routes and 48.8 ps at sign-off, against 5% of the period). The buffer next to
the port is bypassed and taken out while that lowers the worst difference of the tree means
over SS, TT and FF by more than 1 ps, as a fresh session measures them on the global routes
(``balance_register_root`` in ``flow/clock_gate_balance.tcl``); the chain keeps at least one
buffer and is never lengthened there. The ECO stage, ``make eco``, repairs the routed
database instead. ``flow/eco.tcl`` loads it with its extraction at the slow and fast
corners, reads the constraints again on the extracted tree, and runs ``repair_design``
and setup and hold ``repair_timing``. New and resized cells are legalized with every other
cell locked and a free site on each side of them, and the nets on changed or moved cells
lose their wires and are routed again globally. ``flow/eco_route.tcl`` then routes in
detail, in a session of its own that starts from the database written after global
routing. Where the router stops on a pin without an access point (DRT-1231), the make rule
records the pin and starts again, and the next attempt routes that pin's net from scratch;
after four attempts the stage fails. The result is the fill stage of the flow variant
``eco``, whose final report, extraction and GDS the flow writes as usual, and which
sign-off judges.

Cell count
----------

The plan estimated about 50,000 placed cells at 32 lanes, before any synthesis. The frozen
RTL synthesizes to 55,502 cells, all RVT, and the placed macro holds more, because the
clock tree, timing repair and hold repair add their own buffers. The counts below are
those of run 8 after the clock tree, without the 4,644 tap cells and the ten SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cells
     - Count
   * - Logic from synthesis, after placement repair
     - 44,016
   * - Scan flops and clock gates
     - 8,543
   * - Clock tree buffers
     - 1,997
   * - Repair buffers (port buffers, slew, setup)
     - 2,932
   * - Hold buffers
     - 3,417
   * - Total
     - 60,905

The hold buffers serve the SRAM inputs, which need about 50 ps of hold in the kit, and the
input ports, whose external hold delay is 0 ps against registers clocked near the clock
mean. Scan shift paths took 749 of run 6's 4,655 hold buffers and need about five since the
chains follow the tree's leaves. 16 lanes would make a pair take 16 cycles, twice the
specified rate, so the count is not reduced by that means.

Verification
============

The reference model ``model/scd_model.sv`` is untimed and bit-exact. The self-checking
testbench compares every output beat on the feature and coordinate streams against it and
checks the status and register reads that this specification and the interface
specification define. Its workload run keeps the pair queue full through a long tile and
prints ``FIGURE pair_cycles N``, the throughput figure defined above, which also gives the
activity for power. Project scripts cover the scan shift simulation through every chain,
a four-state Icarus run in which no control output is unknown after reset, the Vt mix and
TT leakage, utilization, clock skew and insertion delay, and the floorplan checks above.

A separate Icarus bench (``make status-bits``) reads STATUS, CONFIG and SCALE in idle,
after refused writes, during a tile and after each reset, and fails when a bit that the
interface specification leaves unused under Registers reads other than 0. A change that
puts such a bit to use declares it with ``+status_used``, ``+config_used`` or
``+scale_used`` and must fail without it, as ``make status-bits-faults`` shows for the
trial change's STATUS bit 2.
