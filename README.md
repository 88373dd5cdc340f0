# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Recovered database of run 10: macros, keep-out and cells by unit (make layout-picture)](runs/run10_recovered.png)

The design is **not signed off**, and there is no release 1.0 yet. The best measured
databases are run 10's (*Runs 9 and 10*, `runs/run09_release.rst`), built in the working
checkout from the clean-clone placement of run 7, with the tree at `85a791e`, the ECO
round at `2fa7638`, recovery, views and the closed sign-off at `d3e0889`, and the
recovered sign-off at `22771f1`. The commits between them change no step that these stages
run, apart from the ECO route of `d3e0889`, which run 10 did not use. On both configurations
sign-off fails on one check only, `routing`: the detailed route left two M3 shorts at the
keep-out's south edge, which the ECO round could not clear. Every other check passes,
including the kit deck (`drc`), `lvs`, `equiv`, the gate-level tests, IR drop, power, port
skew and slack at every corner. The shorts come from free M2 tracks in the rail-edge strip
of the keep-out; the ECO route blocks that strip from commit `d3e0889` on.

Run 11 (`runs/run11_release.rst`) is the release run: `make signoff` on a clean clone of
`2fa7638`, fast-forwarded to `5aebb19` after its detailed route and before its ECO stage,
which is the first to route with the strip blocked. Its placement and global routing equal
run 10's. Its ECO round ended with no router violation, setup +5.4 ps at SS and hold
+8.6 ps at FF on the round's extraction, and recovery gave 99.7% RVT with setup +5.54 ps;
it was writing the views ahead of both sign-off runs when this README was written.

## Targets

| Target | Specification | Closed database | Recovered database | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | +8.2 ps in `func`, +2,507 ps in `shift` | +6.6 ps in `func`, +2,489 ps in `shift` | run 10 sign-off |
| Hold at SS, TT and FF | met | +17.7, +14.5, +9.9 ps | +23.8, +15.4, +10.1 ps | run 10 sign-off |
| Register clock | 1,886 ps | met | met | run 10 sign-off |
| Difference between the two clock trees | within 47 ps at every corner | 20.7 ps at SS, 3.9 at TT, 6.0 at FF | same tree | run 10, `make clock-skew` |
| Port registers from their clock's mean arrival | within 47.15 ps (5% of the period) | `core_clk` 35.0 / 31.1 / 28.3 ps at SS / TT / FF; `reg_clk` within 12.0 ps | same tree | run 10 sign-off |
| Function of the final netlist | equal to synthesis, testbench passes at gate level | equivalent; 24 of 24 gate-level tests pass | equivalent; 24 of 24 pass; `frozen` ports, logic, tree, placement and layers unchanged | run 10 sign-off |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 (RTL) | same RTL | run 10, sign-off `bench` |
| Placed cells | about 50,000 | 61,251 routed | same cells | run 10 sign-off |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | same | run 10 sign-off |
| Outline, 3:2 at 52% | 35,200 to 35,350 um2 | 229.028 x 154.019 um = 35,274.7 um2 | same | run 10 sign-off |
| Static IR drop per rail | 2% | 1.67% VDD, 1.61% VSS | 1.67% VDD, 1.61% VSS | run 10 sign-off |
| Routing | no router violation | 2 M3 shorts at the keep-out edge: missed | same routes: missed | run 10 sign-off |
| DRC, LVS | clean | kit deck 0 violations on its windows; LVS passed | kit deck 0 violations; LVS passed | run 10 sign-off |
| Electrical | slew, capacitance, fanout within limits | passes; worst clock pin slew 57.3 ps against 60 | passes; 57.3 ps | run 10 sign-off |
| SLVT share after recovery | at most 35% | 0.40% | 0.09% | run 10, `make targets-recovered` |
| RVT share after recovery | at least 30% | 94.65% | 99.66% | run 10, `make targets-recovered` |
| TT leakage | reported | 1,302.1 uW (13.1 uW cells, 1,289.0 uW SRAM Liberty) | 1,296.8 uW (7.8 uW cells, 5.3 uW or 40.8% recovered) | run 10, `make targets-recovered` |
| Power on the workload at TT | reported | 77.47 mW (57.06 mW SRAM Liberty) | 77.39 mW | run 10 sign-off |
| Coverage of lines and branches | 90% | 100% and 100% | same RTL | run 10, sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL | run 10, sign-off `mutants` |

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
  review table with rows R1 to R14 and S1 to S10 (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`, figures of run 10).
- The RTL of every unit at full size (`rtl/`), frozen, the reference model (`model/`) and
  the self-checking testbench (`tb/`), whose twelve runs pass under sign-off with 100% of
  lines and branches covered.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow hooks for
  scan, floorplan, pins, power grid, port buffers, clock tree, repair at global routing,
  ECO, leakage recovery and views (`flow/`).
- Setup and hold at every corner, data and clock slew, port skew of both clocks, IR drop,
  power, DRC and LVS at sign-off of run 10, with the coordinate output queue placed in
  channel D (review row S7).
- Function of the routed netlist: `equiv` and the 24 gate-level tests pass on run 10, after
  the restitch fault that run 8's sign-off found was fixed at `85a791e`.
- Port registers: the leaf balance at global routing took the worst `core_clk` port
  register from 50.3 to 33.0 ps, and sign-off read 35.0 ps at SS on run 10 against 47.15
  (run 6: 55.4 ps, run 8: 47.5 ps).
- Repair of slew, setup and hold on global-route parasitics: detailed routing of runs 7 to
  11 starts with no overflow, no electrical violation and setup met (run 6: -186.5 ps).
- ECO rounds on fresh extractions, ending when every corner's extracted setup and hold
  reach 1 ps. Run 10's round extracted setup +8.2 ps and hold +10.1 ps, and sign-off read
  +8.2 and +9.9 ps.
- Scan chains stitched again in clock-tree order after the tree: 3,417 hold buffers
  after the tree in run 8 against 4,655 in run 6, 17 of them on shift paths against 749.
- Leakage recovery: 3,067 swaps to RVT and 49 from SLVT to LVT on run 10, 99.66% RVT,
  cell leakage 13.1 to 7.8 uW at TT.
- The abstract LEF leaves the keep-out free on M1 to M7 apart from the rail edge, checked
  by `make view-figures`.
- `runs/signoff.csv` renewed with `signoff run --record` on run 10's databases.
- The project's checks, each shown failing on committed bad inputs: floorplan and scan
  rules, constraints and supplies, scan shift through all eight chains, the scan restitch
  guard, the four-state reset simulation, utilization with the Vt mix and TT leakage of
  both databases, clock skew, hold classes and the figures read from the views.

Open:
- Routing at the keep-out's south edge: two M3 shorts in runs 10 and 11 after detailed
  routing, listed in `signoff/pending`. The ECO route now blocks the strip that caused
  them; run 11 is the first to route with it. The cause lies in the floorplan, whose M1
  and M2 obstructions start half a row above the edge; starting them at the rail's top
  edge would rebuild every stage and has not been run.
- A single `make signoff` from a clean checkout that ends in SIGNOFF PASS, `signoff run
  --release` and release 1.0: run 11 is under way.
- Two mutants survive: `u_mac_array.resolve_slot[3]` stuck at 0 is only reachable with 16
  lanes, and `u_accumulator.slot_start` stuck at 1 makes `row_index` follow `dot_index` in
  every cycle, which differs from the design only after a core reset and, in a probe over
  all twelve bench runs, never in a cycle that uses `row_index`. No test at the ports was
  found to tell either apart, and the design is not changed to remove them.
- `make clock-skew` counts 507 `core_clk` and 102 `reg_clk` port registers where sign-off
  counts 506 and 101; the figures agree, and the difference has not been traced.
- Small repeated net-tracing code between `flow/scan_reorder.tcl`, `flow/scan_stitch.tcl`
  and `scripts/hold_classes.tcl`, and between `flow/views.tcl` and
  `scripts/view_figures.tcl`.

CI passed in 18.8 minutes (1,129 s) on a clean clone of commit `22771f1` with an empty HOME
and environment (`.ci/run`), while run 11's recovery shared the machine, under its
20-minute aim. The later commits change only documents, run records and `runs/signoff.csv`,
which CI does not read.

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
