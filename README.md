# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout, run 2](runs/run02_placed.png)

The design is **not signed off**. It has been taken through placement and the clock
tree at the real clock. Global routing stops because the router finds no access to the
pins of the six turned 256x128 SRAMs, so routing, GDS and the full sign-off run are open.
The figures below come from the runs named in the table, on the RTL of commit `81c48a3`
(runs 2 and 3) and the testbench of commit `4bfba96`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met | +5.5 ps at placement in the `func` mode (ideal clocks); +0.2 ps after the tree, flow view; not routed | runs 2 and 3 |
| Hold at FF | met | -0.7 ps after the tree, flow view | run 3 |
| Difference between the two clock trees | within 47 ps at every corner | 38.2 ps at SS, 14.3 at TT, 0.3 at FF | run 3 |
| Port registers from their clock's mean arrival | within 5% of the period (47 ps) or 30 ps | 51.9 ps at SS on `core_clk`, missed | run 3 |
| Register clock | 1,886 ps | met at placement | run 2 |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | bench `test=workload` |
| Placed cells | about 50,000 | 55,488 and 3,337 taps | run 2 |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | run 1 |
| Starting utilization, 3:2 outline | 52% | 52.09%, 221.7 x 147.7 um core | run 1 |
| Static IR drop per rail | 2% | not measured | open |
| SLVT share after recovery | at most 35% | not recovered yet (0% SLVT at placement) | open |
| RVT share after recovery | at least 30% | not recovered yet (94.1% RVT at placement) | open |
| Coverage of lines and branches | 90% | passed | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The RTL of every unit at full size (`rtl/`), the reference model (`model/`) and the
  self-checking testbench (`tb/`), whose twelve runs pass under sign-off.
- Constraints for the `func` and `shift` modes (`constraints/`), the floorplan with its
  keep-out, macro and pin placement, the power grid, scan swap and eight chains, and
  placement (`flow/`).
- `signoff run --early` on the placed database (SIGNOFF PARTIAL) and the floorplan and
  scan rule check (`scripts/check_floorplan.tcl`).

Open:
- Global routing: every 256x128 SRAM is turned, and its M4 pins then lie along a
  horizontal edge that no horizontal M4 track enters (DRT-0073, run 3). Keeping these
  macros upright changes the floorplan of review finding R12 and needs the same review.
- Routing, fill, GDS, the ECO stage and the hand-off views. Their hooks and make targets
  exist (`flow/`) but have not run.
- The `core_clk` port registers lie up to 51.9 ps from their mean arrival at SS, over the
  47 ps limit (run 3).
- The full `signoff run signoff/scd.toml`, so timing with extracted parasitics, gate-level
  simulation, equivalence, crossings, IR drop, DRC and LVS are not judged yet.
- Leakage recovery and the Vt mix, the scan shift simulation through every chain and the
  four-state reset simulation.
- Three mutants survive and need better tests: `u_mac_array.resolve_slot[3]` (used only
  with 16 lanes, which the bench cannot select), `u_csr.w_seen` and
  `u_accumulator.row_index`.
- The design is flat, so flat timing across a hierarchy does not apply.
- RTL freeze has not been declared.
- The flow part of CI takes about 35 minutes, over its 20-minute aim.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the lock, design, testbench, coverage and mutant checks, the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | The testbench alone under sign-off |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make power-sources` | The bump feed points of `signoff/scd_power.toml` from the placed database |

`.ci/run` runs `make ci` from a clean checkout. Runs and their records are in `runs/`.
