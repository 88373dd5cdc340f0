# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout, run 5](runs/run05_layout.png)

The design is **not signed off**. The RTL is frozen (see below). Run 5 took it through
placement, the clock tree and routing to GDS, and the sign-off command and the project's
checks were run on that database; every miss stands in `signoff/pending`. The ECO stage,
the hand-off views and the leakage recovery have not run yet, and no single `make signoff`
from a clean checkout has completed. The figures below come from the runs named in the
table, on the RTL of commit `0f8c189` and the scripts of commit `02b1d83`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | -2.3 ps on 9 register endpoints (`feat_ready` into the drain), -73.1 ps on 2 outputs (`coord_data`): missed | run 5, sign-off |
| Hold at SS, TT and FF | met | -60.4 ps at SS, -66.4 at TT, -68.0 at FF on 17 to 76 endpoints: missed | run 5, sign-off |
| Register clock | 1,886 ps | met (+450 ps setup, +6.7 ps hold at FF in the flow's view) | run 5, final report |
| Difference between the two clock trees | within 47 ps at every corner | 9.8 ps at SS, 4.5 at TT, 13.4 at FF | run 5, `make clock-skew` |
| Port registers from their clock's mean arrival | within 5% of the period (47 ps) or 30 ps | `core_clk`: 126.7 ps at SS, 104.2 at TT, 88.7 at FF: missed | run 5, `make clock-skew` |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | bench `test=workload` |
| Placed cells | about 50,000 | 61,357 logic cells, 4,842 of them hold buffers | run 5, `make targets` |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | run 5 |
| Starting utilization, 3:2 outline | 52% | 52.16% at the floorplan, 54.48% routed | runs 4 and 5 |
| Static IR drop per rail | 2% | 2.32% on VDD, 2.37% on VSS, at the hash column: missed | run 5, sign-off |
| DRC | clean | kit deck clean on its sampled windows; 3 M4 spacing violations from the router between hash banks: missed | run 5 |
| LVS | clean | passed | run 5, sign-off |
| SLVT share after recovery | at most 35% | not recovered yet; 16.6% of logic cells closed | run 5, `make targets` |
| RVT share after recovery | at least 30% | not recovered yet; 77.2% of logic cells closed | run 5, `make targets` |
| TT leakage | reported | 1,390.4 uW closed (101.4 uW cells, 1,289.0 uW SRAM Liberty figures); recovery not run | run 5, `make targets` |
| Coverage of lines and branches | 90% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |

## RTL freeze and outline

The RTL is frozen at commit `0f8c189`, the last commit that changed `rtl/`. A later change
to the RTL needs a reason from a report, a review finding or a failing test, named in its
commit. The outline that the 52% starting utilization gives with the scan flops swapped in
(7,662.1 um2 of cells and 9,871.5 um2 of macros) is fixed with it:

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 228.894 | 153.929 | 35,233.4 |
| Core | 224.802 | 149.580 | 33,625.9 |
| Keep-out, north-east | 44.928 | 37.260 | 1,674.0 |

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
- The floorplan with upright SRAMs (review row S5), which routes: run 5 reached GDS.
- The project's checks, each shown failing on committed bad inputs and run in CI:
  floorplan and scan rules, constraints and supplies, scan shift through all eight chains,
  the four-state reset simulation, utilization with the Vt mix and TT leakage, and the
  clock-tree balance.

Open:
- Timing of run 5 at sign-off: setup misses by 2.3 ps on nine `feat_ready` endpoints and by
  73.1 ps on two `coord_data` outputs (review row S7), hold by up to 68.0 ps on 17 to 76
  endpoints, and 134 pins break the 320 ps slew limit at SS, most of them at output
  buffers that were moved to their pins without a repair after the move (fixed in the hook
  for the next run). The scripted ECO stage (`make eco`) that should repair these on the
  routed database has not run.
- The `core_clk` port registers lie up to 126.7 ps from their clock's mean at SS on the
  routed database, against 30 to 43 ps estimated at the tree stage. The clocks were routed
  from M4 in run 5 although the tree was estimated on M5; the M5 setting takes effect from
  the floorplan stage of the next run.
- Three M4 spacing violations left by detailed routing between stacked hash banks (fixed
  in the floorplan for the next run).
- Static IR drop of run 5 is 2.32% on VDD and 2.37% on VSS at the hash column, over the
  2% limit.
- Sign-off of run 5 otherwise fails clock slew at one register pin (60.09 ps against 60
  at TT). Its other checks pass: function, gate-level simulation, equivalence, RTL match,
  structure, crossings, placement, macros, grid, power, DRC, LVS, corners, parasitics and
  the constraint checks.
- The hand-off views (`make views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
  have not been written.
- Leakage recovery (the Vt swap stage and `signoff/scd_recovered.toml`) has not started.
- No single `make signoff` from a clean checkout has completed. Run 5 was built in stages
  with the scripts of commit `02b1d83`, and its sign-off ran as two `--only` runs that
  together cover every check.
- Two mutants survive: `u_mac_array.resolve_slot[3]` stuck at 0 is only reachable with 16
  lanes, and `u_accumulator.slot_start` stuck at 1 makes `row_index` follow `dot_index` in
  every cycle, which differs from the design only after a core reset and, in a probe over
  all twelve bench runs, never in a cycle that uses `row_index`. No test at the ports was
  found to tell either apart, and the design is not changed to remove them.
- The flow part of CI takes about 45 minutes, over its 20-minute aim.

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
