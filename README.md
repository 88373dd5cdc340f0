# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout, run 6](runs/run06_layout.png)

The design is **not signed off**. The RTL is frozen (see below). Run 6 is a full `make
signoff` from a clean checkout: synthesis, placement, the clock tree and routing to GDS,
the ECO stage on the routed database, the hand-off views, `signoff run signoff/scd.toml`
with every check, and the project's checks. With its misses listed in `signoff/pending`,
sign-off of that database gives SIGNOFF OPEN: hold misses on two SRAM inputs, port skew,
clock slew on one pin and data slew on 16 pins, and `make clock-skew` fails on the port
skew too. The figures below come from run 6, on the RTL of commit
`0f8c189`, with the flow stages of commit `cb12e8b` and the ECO stage of commit `aee10cf`
(`runs/run06_clean_signoff.rst`).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | +5.4 ps in `func` and `shift` | run 6, sign-off |
| Hold at SS, TT and FF | met | +20.9 ps at SS, +14.2 at TT, -11.2 at FF on 2 SRAM data inputs: missed | run 6, sign-off |
| Register clock | 1,886 ps | met (+512 ps setup at SS in the flow's final report) | run 6 |
| Difference between the two clock trees | within 47 ps at every corner | 28.3 ps at SS, 8.1 at TT, 2.8 at FF | run 6, `make clock-skew` |
| Port registers from their clock's mean arrival | within 5% of the period (47 ps) or 30 ps | `core_clk`: 55.4 ps at SS (missed), 44.6 at TT, 37.8 at FF; `reg_clk` within 10.3 ps | run 6, `make clock-skew` and sign-off |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | run 6, sign-off `bench` |
| Placed cells | about 50,000 | 62,618 logic cells | run 6, sign-off and `make targets` |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | run 6 |
| Starting utilization, 3:2 outline | 52% | 52.1% at the floorplan, 54.65% routed | run 6 |
| Static IR drop per rail | 2% | 1.68% (11.7 mV) | run 6, sign-off |
| DRC | clean | no router violation; kit deck clean on its sampled windows | run 6, sign-off |
| LVS | clean | passed | run 6, sign-off |
| Electrical | slew, capacitance, fanout within limits | 16 pins over the 320 ps slew limit at SS (worst 356 ps); clock slew 92.7 ps on one pin against 60: missed | run 6, sign-off |
| SLVT share after recovery | at most 35% | not recovered yet; 0.20% of logic cells closed | run 6, `make targets` |
| RVT share after recovery | at least 30% | not recovered yet; 94.87% of logic cells closed | run 6, `make targets` |
| TT leakage | reported | 1,300.7 uW closed (11.7 uW cells, 1,289.0 uW SRAM Liberty figures); recovery not run | run 6, `make targets` |
| Coverage of lines and branches | 90% | 100% and 100% | run 6, sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | run 6, sign-off `mutants` |

## RTL freeze and outline

The RTL is frozen at commit `0f8c189`, the last commit that changed `rtl/`. A later change
to the RTL needs a reason from a report, a review finding or a failing test, named in its
commit. The outline that the 52% starting utilization gives with the scan flops swapped in
(7,683.0 um2 of cells from `make synth` and 9,871.5 um2 of macros) is fixed with it:

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 229.028 | 154.019 | 35,274.7 |
| Core | 224.964 | 149.850 | 33,710.9 |
| Keep-out, north-east | 44.982 | 37.260 | 1,676.0 |

The outline first stated at the freeze (die 228.894 x 153.929 um) came from the netlist of
runs 4 and 5, which was synthesized outside `make synth` with LVT and SLVT cells allowed.
`make synth` maps to RVT alone and gave the outline above in run 6 and in a second
synthesis. The flow still derives the core from `CORE_UTILIZATION`; setting it to this
outline explicitly is open.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design
  review table with rows R1 to R14 and S1 to S9 (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- The RTL of every unit at full size (`rtl/`), frozen, the reference model (`model/`) and
  the self-checking testbench (`tb/`), whose twelve runs pass under sign-off with 100% of
  lines and branches covered.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow hooks for
  scan, floorplan, pins, power grid, port buffers, clock tree, ECO and views (`flow/`).
- `make signoff` from a clean checkout runs to its verdict (run 6). Sign-off passes
  setup, IR drop, routing, DRC, LVS, power, equivalence, gate-level simulation, crossings,
  structure and the function checks on the ECO database.
- The ECO stage (`make eco`): repair of slew, setup and hold on the extracted routing,
  legalization with the other cells locked, global routing of the changed nets, and
  detailed routing in sessions of its own that restart on pins without access points.
- The hand-off views (`make views`, in `build/views`): abstract LEF, Liberty at SS, TT and
  FF, each written in a session with one corner loaded, netlist, SPEF, GDS and SDC.
- The project's checks, each shown failing on committed bad inputs and run in CI:
  floorplan and scan rules, constraints and supplies, scan shift through all eight chains,
  the four-state reset simulation, utilization with the Vt mix and TT leakage, and the
  clock-tree balance.

Open:
- Hold at FF misses by 11.2 ps on two data inputs of `u_psum[3]`, and 16 pins exceed the
  320 ps slew limit at SS. The ECO stage repairs both on an estimate in which the nets that
  it changes have no wire yet; a second repair on the re-extracted database has not run.
- `core_clk` port registers lie up to 55.4 ps from their clock's mean at SS (limit 47.2
  ps): the drain's gated tree arrives about 50 ps after the free tree, because its clock
  gate hangs one buffer lower than it needs to.
- Clock slew of 92.7 ps at TT on `u_mac_array.issue_feature[127]`, which the tree builder
  hung on a level-5 net 98 um from its driver.
- The outline is derived from synthesis, not set (see above).
- Leakage recovery (the Vt swap stage and `signoff/scd_recovered.toml`) has not started.
- Two mutants survive: `u_mac_array.resolve_slot[3]` stuck at 0 is only reachable with 16
  lanes, and `u_accumulator.slot_start` stuck at 1 makes `row_index` follow `dot_index` in
  every cycle, which differs from the design only after a core reset and, in a probe over
  all twelve bench runs, never in a cycle that uses `row_index`. No test at the ports was
  found to tell either apart, and the design is not changed to remove them.
- CI takes 38 minutes on a clean clone (`.ci/run` on commit `247e801`), most of it the flow through placement, over its 20-minute aim.
- Run 6 was one clean clone, but two invocations of `make signoff`: the first was stopped
  as it entered the ECO stage, whose scripts had changed after make read its rules, and
  the second found the earlier stages up to date and went on from there.

The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the lock, design, testbench, coverage and mutant checks, the flow through placement with its constraint, supply and floorplan checks, `signoff run --early` on the placed database, and the reset, scan shift and target checks with their bad inputs |
| `make signoff` | Synthesis to GDS, the ECO stage and the hand-off views, then `signoff run signoff/scd.toml` and the project's checks (scan shift through every chain, four-state reset simulation, utilization, Vt mix and TT leakage, clock skew) |
| `make bench` | The testbench alone under sign-off |
| `make place`, `make route`, `make final`, `make eco`, `make views` | The flow up to one stage, in `build/flow` |
| `make scan-shift`, `make reset-xcheck`, `make targets`, `make clock-skew` | One project check; each has a `-faults` target (`check-floorplan-faults`, `clock-skew-faults`, ...) that shows it failing on a bad input |
| `make power-sources` | The bump feed points of `signoff/scd_power.toml` from the placed database |
| `make picture`, `make layout-picture` | The placement and layout pictures of `runs/` |

`.ci/run` runs `make ci` from a clean checkout. Runs and their records are in `runs/`, the
specification and the review table in `doc/`.
