# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Recovered database of run 8: macros, keep-out and cells by unit (make layout-picture)](runs/run08_recovered.png)

The design is **not signed off**. The last sign-off ran on run 8 (`runs/run07_closure.rst`),
built in the working checkout from run 7's placement (clean clone of `b97ce9b`), the tree at
`1b28f55`, routing at `bf9d694`, ECO rounds at `9ec07ae` and `5562697`, and recovery,
views and sign-off at `5562697`. It gave SIGNOFF FAIL on both databases: setup, hold, data
slew, clock slew, DRC and LVS pass, the `core_clk` port registers miss their limit by
0.36 ps, and the `equiv` check and every gate-level test fail, because the scan restitch
after the tree moved a buffer that also carried functional loads. That fault is fixed at
commit `85a791e` (equiv passes on the tree stage rebuilt from run 8's placement). Run 10
continues from that tree; it was routed (two router violations at the keep-out edge, which
the ECO stage routes again) and in its ECO stage at commit time (global routing: worst port
register 33.0 ps, setup +10.1 ps after repair); run 9, a clean-checkout `make signoff`, stopped in detailed
routing (`runs/run09_release.rst`). There is no release 1.0 yet.

## Targets

| Target | Specification | Closed database | Recovered database | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | +1.86 ps in `func`, +2,506 ps in `shift` | +1.98 ps (recovery's own timing) | run 8 sign-off |
| Hold at SS, TT and FF | met | +12.2, +11.3, +10.0 ps | +13.6, +13.6, +10.1 ps (recovery's own timing); sign-off hold passes | run 8 sign-off |
| Register clock | 1,886 ps | met | met | run 8 sign-off |
| Difference between the two clock trees | within 47 ps at every corner | 21.0 ps at SS, 4.2 at TT, 5.6 at FF | same tree | run 8, `make clock-skew` |
| Port registers from their clock's mean arrival | within 47 ps (5% of the period) or 30 ps | `core_clk` 47.5 ps at SS: missed by 0.36 ps (33.2 ps on run 9's global routes with the newer balance); `reg_clk` within 11.4 ps | 47.4 ps: missed | run 8 sign-off; run 9 |
| Function of the final netlist | equal to synthesis, testbench passes at gate level | 63 drain registers differ; gate-level tests fail: missed (restitch fault, fixed since) | same: missed | run 8 sign-off |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 (RTL) | same RTL | run 8, sign-off `bench` |
| Placed cells | about 50,000 | 61,233 routed | same cells | run 8 sign-off |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | same | run 8 |
| Outline, 3:2 at 52% | 35,200 to 35,350 um2 | 229.028 x 154.019 um = 35,274.7 um2, 52.1% at the floorplan | same | runs 7, 8 |
| Static IR drop per rail | 2% | not computed: the workload fails on the final netlist (run 6: 1.68%) | not computed | run 8 sign-off; run 6 |
| DRC, LVS | clean | no router violation, DRC 0; LVS passed | DRC and LVS passed | run 8 sign-off |
| Electrical | slew, capacitance, fanout within limits | passes; worst clock pin slew 57.2 ps against 60 | passes | run 8 sign-off |
| SLVT share after recovery | at most 35% | 0.32% | 0.05% | run 8, `make targets-recovered` |
| RVT share after recovery | at least 30% | 94.71% | 99.74% | run 8, `make targets-recovered` |
| TT leakage | reported | 1,301.6 uW (12.578 uW cells, 1,289.0 uW SRAM Liberty) | 1,296.4 uW (7.447 uW cells, 4.749 uW or 39.1% recovered) | run 8, `make targets-recovered` |
| Coverage of lines and branches | 90% | 100% and 100% | same RTL | run 8, sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL | run 8, sign-off `mutants` |

Figures that rest on the SRAM Liberty, which the kit gives at a typical corner only, are
estimates: timing into and out of the SRAMs, power, IR drop and SRAM leakage.

## RTL freeze and outline

The RTL is frozen at commit `0f8c189`, the last commit that changed `rtl/`. A later change
to the RTL needs a reason from a report, a review finding or a failing test, named in its
commit. The outline fixed with it is set in the flow (`DIE_AREA`, `CORE_AREA`):

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 229.028 | 154.019 | 35,274.7 |
| Core | 224.964 | 149.850 | 33,710.9 |
| Keep-out, north-east | 44.982 | 37.260 | 1,676.0 |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design
  review table with rows R1 to R14 and S1 to S9 (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- The RTL of every unit at full size (`rtl/`), frozen, the reference model (`model/`) and
  the self-checking testbench (`tb/`), whose twelve runs pass under sign-off with 100% of
  lines and branches covered.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow hooks for
  scan, floorplan, pins, power grid, port buffers, clock tree, repair at global routing,
  ECO, leakage recovery and views (`flow/`).
- Setup and hold at every corner, data slew and clock slew at sign-off (run 8), with the
  coordinate output queue placed in channel D (review row S7).
- Repair of slew, setup and hold on global-route parasitics: detailed routing of runs 7 to
  9 starts with no overflow, no electrical violation and setup met (run 6: -186.5 ps).
- ECO rounds on fresh extractions, ending when every corner's extracted setup and hold
  reach 1 ps; hold misses whose paths repair left unchanged get a buffer directly. On run 8
  the second round extracted clean (setup +1.9 ps, hold +10.1 ps), and sign-off read
  +1.86 and +9.98 ps.
- Scan chains stitched again in clock-tree order after the tree: 3,417 hold buffers
  after the tree in run 8 against 4,655 in run 6, 17 of them on shift paths against 749.
- The abstract LEF leaves the keep-out free on M1 to M7 (only the rail edge on M1 and M2
  and the M8 and M9 straps are obstructed there), checked by `make view-figures`.
- The project's checks, each shown failing on committed bad inputs: floorplan and scan
  rules, constraints and supplies, scan shift through all eight chains, the four-state
  reset simulation, utilization with the Vt mix and TT leakage of both databases, clock
  skew, hold classes and the figures read from the views.

Open:
- Function of the routed netlist: run 8's restitch fault is fixed at `85a791e` and checked
  at the tree stage only; no routed database with the fix has been signed off.
- Port skew: 47.5 ps against 47.15 ps at sign-off of run 8; the newer leaf balance reached
  33.2 ps on run 9's global routes, not yet measured routed.
- IR drop and power at sign-off, which need the gate-level workload to pass.
- A single `make signoff` from a clean checkout to sign-off, `signoff run --record` and
  `--release`, and release 1.0. Run 9 lost its detailed route to the out-of-memory killer
  when other sign-off runs shared the machine; such a run needs the machine to itself.
- `runs/signoff.csv` still holds run 6's record.
- Two mutants survive: `u_mac_array.resolve_slot[3]` stuck at 0 is only reachable with 16
  lanes, and `u_accumulator.slot_start` stuck at 1 makes `row_index` follow `dot_index` in
  every cycle, which differs from the design only after a core reset and, in a probe over
  all twelve bench runs, never in a cycle that uses `row_index`. No test at the ports was
  found to tell either apart, and the design is not changed to remove them.
- Small repeated net-tracing code between `flow/scan_reorder.tcl`, `flow/scan_stitch.tcl`
  and `scripts/hold_classes.tcl`.

CI passed in 19.3 minutes (1,159 s) on a clean clone of commit `55abd12` with an empty HOME (`.ci/run`, while global routing of run 10 shared the machine), under its 20-minute aim; it was 14.6 minutes on commit `44de470`. The later commits change no step that CI runs.

The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the lock, design, testbench, coverage and mutant checks, the flow through global placement with the chains stitched, its constraint, supply and floorplan checks, `signoff run --early` on that database, and the reset, scan shift and target checks with their bad inputs, in three parallel streams |
| `make signoff` | Synthesis to GDS, the ECO rounds, leakage recovery and the hand-off views of the recovered database, then `signoff run` on `signoff/scd.toml` and `signoff/scd_recovered.toml` side by side and the project's checks (scan shift through every chain, four-state reset simulation, utilization, Vt mix and TT leakage of both databases, clock skew) |
| `make bench` | The testbench alone under sign-off |
| `make place`, `make route`, `make final`, `make eco`, `make recover`, `make views` | The flow up to one stage, in `build/flow` |
| `make scan-shift`, `make reset-xcheck`, `make targets`, `make targets-recovered`, `make clock-skew`, `make hold-classes`, `make view-figures` | One project check; each has a `-faults` target (`check-floorplan-faults`, `clock-skew-faults`, ...) that shows it failing on a bad input |
| `make power-sources` | The bump feed points of `signoff/scd_power.toml` from the placed database |
| `make picture`, `make layout-picture` | The placement and layout pictures of `runs/` |

`.ci/run` runs `make ci` from a clean checkout. Runs and their records are in `runs/`, the
specification and the review table in `doc/`.
