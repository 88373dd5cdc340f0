# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, a 943 ps core clock and a 1,886 ps
register clock, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout of run 8 at global routing: macros, keep-out and cells by unit](runs/run08_global_route.png)

The design is **not signed off**. The last sign-off is that of run 6, a full `make signoff`
from a clean checkout (RTL of commit `0f8c189`, flow stages of `cb12e8b`, ECO stage of
`aee10cf`), which gave SIGNOFF OPEN with its misses in `signoff/pending`. Runs 7 and 8 fix
those misses at their causes and have reached global routing: run 7 from a clean clone at
commit `b97ce9b`, run 8 on run 7's placement with the tree at `1b28f55` and routing at
`bf9d694` (`runs/run07_closure.rst`). Run 8's routed database meets setup by 1.7 ps at SS
in the flow's final report (run 6: -210.1 ps) and misses hold by 1.3 ps at FF, before any
ECO stage. The leakage recovery stage has run on run 6's
closed database only, with the scripts of commit `debecd7`.

## Targets

| Target | Specification | Closed database | Recovered database | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | +5.4 ps in `func` and `shift` at sign-off; +20.1 ps (run 7) and +6.9 ps (run 8) at global routing; +1.7 ps routed (run 8, flow final report) | +5.45 ps (recovery's own timing) | run 6 sign-off; runs 7, 8 |
| Hold at SS, TT and FF | met | -11.2 ps at FF on 2 SRAM inputs (+14.2 TT, +20.9 SS): missed | -0.35 ps at FF: missed | run 6 sign-off |
| Register clock | 1,886 ps | met (+512 ps setup at SS) | met | run 6 |
| Difference between the two clock trees | within 47 ps at every corner | 28.3 ps at SS, 8.1 at TT, 2.8 at FF | same tree | run 6, `make clock-skew` |
| Port registers from their clock's mean arrival | within 47 ps (5% of the period) or 30 ps | `core_clk` 55.4 ps at SS: missed (52.7 ps on run 8's global routes); `reg_clk` within 10.3 ps | 55.2 ps: missed | run 6 sign-off; run 8 |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | same RTL | run 6, sign-off `bench` |
| Placed cells | about 50,000 | 60,905 after the tree (run 8), 62,618 routed (run 6) | same cells | runs 6, 8 |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | same | run 6 |
| Outline, 3:2 at 52% | 35,200 to 35,350 um2 | 229.028 x 154.019 um = 35,274.7 um2, 52.1% at the floorplan | same | runs 6, 7 |
| Static IR drop per rail | 2% | 1.68% (11.7 mV) | 1.68%, with the feed points of run 6's grid | run 6 sign-off |
| DRC, LVS | clean | no router violation, kit deck clean on its sampled windows; LVS passed | DRC and LVS passed | run 6 sign-off |
| Electrical | slew, capacitance, fanout within limits | 16 pins over 320 ps at SS; clock slew 92.7 ps against 60: missed | same: missed | run 6 sign-off |
| SLVT share after recovery | at most 35% | 0.20% | 0.04% | run 6, `make targets-recovered` |
| RVT share after recovery | at least 30% | 94.87% | 99.81% | run 6, `make targets-recovered` |
| TT leakage | reported | 1,300.7 uW (11.7 uW cells, 1,289.0 uW SRAM Liberty) | 1,296.6 uW (7.6 uW cells) | run 6, `make targets-recovered` |
| Coverage of lines and branches | 90% | 100% and 100% | same RTL | run 6, sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL | run 6, sign-off `mutants` |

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
- The outline set to the frozen figures; the coordinate output queue placed in channel D
  (review row S7).
- Repair of slew, setup and hold on global-route parasitics: detailed routing of runs 7
  and 8 starts with no overflow, no electrical violation and setup met (run 6: -186.5 ps).
- Scan chains stitched again in clock-tree order after the tree: 3,417 hold buffers
  after the tree in run 8 against 4,655 in run 6, 17 of them on shift paths against 749.
- The ECO stage repairs in rounds on fresh extractions, and its figures equal sign-off's
  within 0.2 ps (on run 6's database).
- The project's checks, each shown failing on committed bad inputs: floorplan and scan
  rules, constraints and supplies, scan shift through all eight chains, the four-state
  reset simulation, utilization with the Vt mix and TT leakage of both databases, clock
  skew, hold classes and the figures read from the views.

Open:
- No database with these fixes has been signed off. Run 8's ECO rounds, recovery, views
  and sign-off have not run, and one `make signoff`
  from a clean checkout that runs them all in a single invocation is still to come.
- Port skew: the worst `core_clk` port register is 52.7 ps from the mean on run 8's global
  routes (limit 47.2 ps). The clock gates and late leaves are balanced; the early leaves of
  `u_vox_in`'s capture registers, about 40 ps before the mean, are not yet delayed
  together.
- The ECO rounds did not settle setup on run 6's routed database (-24.1 ps after two
  rounds), which entered the stage 210 ps short; they have not run on a database that
  enters the stage met.
- Clock slew and data slew since the fixes, and the recovered database's sign-off on a
  closed database.
- `runs/signoff.csv` still holds run 6's record; `signoff run --record` and `--release`
  have not run on a new database.
- Two mutants survive: `u_mac_array.resolve_slot[3]` stuck at 0 is only reachable with 16
  lanes, and `u_accumulator.slot_start` stuck at 1 makes `row_index` follow `dot_index` in
  every cycle, which differs from the design only after a core reset and, in a probe over
  all twelve bench runs, never in a cycle that uses `row_index`. No test at the ports was
  found to tell either apart, and the design is not changed to remove them.

CI passed in 14.6 minutes on a clean clone with an empty HOME (`.ci/run` on commit `44de470`, while a detailed route of 8 threads shared the machine), under its 20-minute aim.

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
