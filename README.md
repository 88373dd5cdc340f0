# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout, run 2](runs/run02_placed.png)

The design is **not signed off**. It has been taken through global and detailed
placement at the real clock. Clock trees, routing, GDS and the full sign-off run are
open. The figures below come from the runs named in the table, made on the RTL of commit `81c48a3`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met | -22.0 ps at placement with ideal clocks, all on `scan_en` into scan-enable pins; +27.1 ps register to register | run 2 |
| Hold at FF | met | not measured after the tree | open |
| Register clock | 1,886 ps | met at placement | run 2 |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | bench `test=workload` |
| Placed cells | about 50,000 | 55,488 and 3,337 taps | run 2 |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | run 1 |
| Starting utilization, 3:2 outline | 52% | 52.09%, 221.7 x 147.7 um core | run 1 |
| Static IR drop per rail | 2% | not measured | open |
| SLVT share after recovery | at most 35% | not recovered yet (0% SLVT at placement) | open |
| RVT share after recovery | at least 30% | not recovered yet (94.1% RVT at placement) | open |
| Coverage of lines and branches | 90% | passed | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | not drawn: the run with no mutant fails `test=csr` | open, `signoff/pending` |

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
- Clock trees, the balance of the two trees (`scripts/clock_skew.tcl`), routing, fill,
  GDS, the ECO stage and the hand-off views. The hooks and make targets exist but no
  complete routed run has been recorded.
- The full `signoff run signoff/scd.toml`, so timing with extracted parasitics, gate-level
  simulation, equivalence, crossings, IR drop, DRC and LVS are not judged yet.
- Leakage recovery and the Vt mix, the scan shift simulation through every chain and the
  four-state reset simulation.
- Mutants are not drawn yet. The run with no mutant fails `test=csr` on the RTL as Yosys
  reads it. A monitor shows `axil_bready` low at the `reg_clk` edge at which the B register
  clears, so the logic that depends on `axil_bready` was not evaluated again after the
  testbench changed it. The testbench drives that input from a class task, and the same
  netlist passes when Verilator builds it with `--public-flat-rw`. The RTL passes only
  because it reads `axil_bready` inside its clocked process. The testbench must drive the
  design's inputs from module-level processes (`signoff/pending`).
- The design is flat, so flat timing across a hierarchy does not apply.
- RTL freeze has not been declared.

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
