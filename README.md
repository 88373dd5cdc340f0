# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, built with OpenROAD-flow-scripts and
the project's own Tcl hooks in two speed grades from one RTL and one set of scripts: `scd`,
with a 943 ps core clock and a 1,886 ps register clock (1.06 GHz), and `scd_fast`, with
833 ps and 1,666 ps (1.2 GHz), in the same outline and pins.

![Recovered database of run 27, release 1.4 at 1.06 GHz: macros, keep-out and cells by unit (make layout-picture)](runs/run27_recovered.png)

## Status

Release 1.4 repairs the pair rate of tiles filled toward the hash table's 256 parents. Its
RTL is that of `88f251b` and its tests those of `2799b37`. Run 27 (1.06 GHz) and run 28
(1.2 GHz) built it on clean clones of `88f251b` at seven threads with an empty HOME, and
run 28's ECO stage was run again at `c467cef`, which makes the 1.2 GHz grade repair setup
without buffer removal, because repair_timing crashed in that move on run 28's routed
database (`runs/run27_release14.rst`). Sign-off of the four databases:

| Database | `signoff run --record` | `signoff run --release` |
| --- | --- | --- |
| 1.06 GHz closed (`signoff/scd.toml`) | **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| 1.06 GHz recovered (`signoff/scd_recovered.toml`) | **SIGNOFF PASS**: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | **SIGNOFF PASS**: 30 passed; not applicable: antenna, rebuilt, levels, faults |
| 1.2 GHz closed (`signoff/scd_fast.toml`) | **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| 1.2 GHz recovered (`signoff/scd_fast_recovered.toml`) | **SIGNOFF PASS**: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | **SIGNOFF PASS**: 30 passed; not applicable: antenna, rebuilt, levels, faults |

CI passed on a clean clone of `56eb3fb` with an empty HOME in 906 s, while run 28's last
sign-off runs shared the machine. The later commit changes only the run record and this
README.

## Release 1.4

| Change | Cause | Test |
| --- | --- | --- |
| A miss goes into the candidate bank whose probe run is shorter, and into the emptier one only when both runs are equally long. New hash masks (`rtl/hash_unit.sv`, `88f251b`) | Tiles filled toward the table's 256 parents grew probe runs of 20 to 34 slots, because every miss went into the emptier bank whatever its run, and a few long lookups close together emptied the six-entry pair queue. A tile of eight poles (90 voxels, 248 parents, 281 pairs) took 2,405 cycles, 8.589 a pair, on the RTL of `ea10275` | `test=workload`: the pole tile and nine random scenes of 248 to 256 parents (flat and sloped ground, a wall, a box, scan rings, sparse points, poles, a dense cube and a street), each at most 8.0 cycles a pair (`FIGURE full_pair_cycles`); `test=hash`: a tile whose misses must go into the fuller of their candidate banks, held to the probe-run bound of the specification's Throughput section |
| The 1.2 GHz grade's ECO stage repairs setup without buffer removal (`flow/eco.tcl`, `mk/grade.mk`, `c467cef`) | repair_timing stopped with a segfault in its buffer removal (`UnbufferMove`) on run 28's routed database, at -57.4 ps | Run 28's ECO round: -5.8 ps after repair on the estimate, +10.4 ps after its route |

The masks come from `scripts/hash_masks.py` (seed 5), which models the new rule and trains
on eight tiles filled toward 256 parents besides the earlier surface, block, line and plane
tiles. Each mask still selects at most six key bits. On the new RTL the pole tile takes
2,240 cycles (8.000, longest probe 9), and the workload run prints `FIGURE
full_pair_cycles 8.000` over its ten full tiles (21,944 cycles for 2,743 pair steps).
Seeds 1 to 31 of that run, 310 full tiles, gave none above 8.0. On the RTL of `ea10275` the
pole tile failed on every seed. A hash unit that inserts into the emptier bank fails the
new `test=hash` tile with 1,198 cycles against a bound of 945, and one that inserts into
the longer run fails `test=hash` on its overflow tile. The starting utilization is 52.66%
(CI's floorplan check), against 52.39% before.

Sign-off figures of release 1.4, from the `--record` runs (the `--release` runs read the
same layouts):

| Figure (`--record` run) | 1.06 GHz closed | 1.06 GHz recovered | 1.2 GHz closed | 1.2 GHz recovered |
| --- | --- | --- | --- | --- |
| Setup at SS / TT / FF, func (ps) | +23.9/+157.4/+223.6 | +5.2/+158.1/+223.2 | +10.4/+121.3/+167.2 | +5.7/+119.0/+168.2 |
| Setup at SS, shift (ps) | +2158.9 | +2056.2 | +2125.4 | +2124.8 |
| Hold at SS / TT / FF (ps) | +25.3/+16.6/+7.0 | +33.9/+20.1/+7.0 | +23.9/+17.3/+9.2 | +24.0/+17.4/+9.5 |
| IR drop VDD / VSS (%) | 1.67 / 1.60 | 1.67 / 1.60 | 1.88 / 1.81 | 1.88 / 1.81 |
| Worst `core_clk` port register at SS / TT / FF (ps) | 41.6/31.4/25.3 | 41.3/31.2/25.0 | 34.1/26.8/22.5 | 34.0/26.7/22.4 |
| Worst `reg_clk` port register at SS (ps) | 13.9 | 13.9 | 10.7 | 10.8 |
| Clock pin slew at TT (ps) | 21.2 | 21.2 | 29.6 | 29.6 |
| Cell area (um2) | 8,715.6 | 8,715.6 | 8,860.8 | 8,860.8 |
| Placed cells | 64,335 | 64,335 | 65,542 | 65,542 |
| Power at TT on the workload (mW), SRAM share | 80.85, 57.03 | 80.76, 57.03 | 91.67, 64.46 | 91.61, 64.46 |
| Router violations / DRC | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| Gate-level runs passing, equivalence | 24 of 24, 8967 of 8967 registers equal | 24 of 24, 8967 of 8967 registers equal | 24 of 24, 8967 of 8967 registers equal | 24 of 24, 8967 of 8967 registers equal |
| LVS, electrical | pass, pass | pass, pass | pass, pass | pass, pass |

Project checks (`make signoff-checks` less its two sign-off runs, run in each clone once the
views were written): scan shift through all eight chains, the reach of `scan_en`, the
four-state reset simulation, utilization with the Vt mix and TT leakage of both databases,
clock skew, the view figures, the restitch guard and the spare check on both databases all
pass at both grades.

## Targets

The specification's targets on the databases of release 1.4. Setup, hold, port registers,
clock slew, function, IR drop, routing, DRC, LVS, power and the testbench figures are
sign-off's (`--record` runs); the tree difference is `make clock-skew`, and the Vt mix and
leakage `make targets-recovered`, in the same clones. The figures that rest on the SRAM
Liberty, which the kit gives at a typical corner only, are estimates: timing into and out
of the SRAMs, power, IR drop and SRAM leakage.

| Target | Specification | 1.06 GHz closed | 1.06 GHz recovered | 1.2 GHz closed | 1.2 GHz recovered |
| --- | --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps / 833 ps, setup met in every mode | +23.9 ps in `func`, +2158.9 in `shift` | +5.2 ps in `func`, +2056.2 in `shift` | +10.4 ps in `func`, +2125.4 in `shift` | +5.7 ps in `func`, +2124.8 in `shift` |
| Setup at TT and FF | met | +157.4, +223.6 ps | +158.1, +223.2 ps | +121.3, +167.2 ps | +119.0, +168.2 ps |
| Hold at SS, TT and FF | met | +25.3, +16.6, +7.0 ps | +33.9, +20.1, +7.0 ps | +23.9, +17.3, +9.2 ps | +24.0, +17.4, +9.5 ps |
| Difference between the two clock trees | within 47.15 / 41.65 ps at every corner | -12.2 ps at SS, -0.0 at TT, 6.8 at FF (`make clock-skew`) | same tree | -25.6 ps at SS, -11.4 at TT, -3.4 at FF (`make clock-skew`) | same tree |
| Port registers from their clock's mean arrival at SS | within 47.15 / 41.65 ps (5% of the period) | `core_clk` 41.6 ps, `reg_clk` 13.9 ps | `core_clk` 41.3 ps, `reg_clk` 13.9 ps | `core_clk` 34.1 ps, `reg_clk` 10.7 ps | `core_clk` 34.0 ps, `reg_clk` 10.8 ps |
| Worst clock pin slew | 60 ps | 21.2 ps at TT | 21.2 ps at TT | 29.6 ps at TT | 29.6 ps at TT |
| Function of the final netlist | equal to synthesis, testbench passes at gate level | equivalent; 24 of 24 gate-level runs pass | equivalent; 24 of 24 gate-level runs pass | equivalent; 24 of 24 gate-level runs pass | equivalent; 24 of 24 gate-level runs pass |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 workload, 8.000 surface, 8.000 full tiles | same RTL | 8.000 workload, 8.000 surface, 8.000 full tiles | same RTL |
| Placed cells | about 50,000 | 64,335 (53,689 in the synthesized netlist, buffers and ties aside) | 64,335 (53,689 in the synthesized netlist, buffers and ties aside) | 65,542 (53,689 in the synthesized netlist, buffers and ties aside) | 65,542 (53,689 in the synthesized netlist, buffers and ties aside) |
| Static IR drop per rail | 2% | 1.67% VDD, 1.60% VSS | 1.67% VDD, 1.60% VSS | 1.88% VDD, 1.81% VSS | 1.88% VDD, 1.81% VSS |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS pass | 0 router violations, 0 DRC, LVS pass | 0 router violations, 0 DRC, LVS pass | 0 router violations, 0 DRC, LVS pass |
| Electrical | slew, capacitance, fanout within limits | pass | pass | pass | pass |
| SLVT share | at most 35% | 0.30% | 0.06% | 0.21% | 0.18% |
| RVT share | at least 30% | 94.60% | 99.79% | 96.99% | 98.72% |
| TT leakage | reported | 1,301.9 uW (12.942 uW cells) | 1,296.8 uW (7.776 uW cells) | 1,300.7 uW (11.733 uW cells) | 1,299.2 uW (10.216 uW cells) |
| Power on the workload at TT | reported | 80.85 mW (57.03 mW SRAM Liberty) | 80.76 mW (57.03 mW SRAM Liberty) | 91.67 mW (64.46 mW SRAM Liberty) | 91.61 mW (64.46 mW SRAM Liberty) |
| Coverage of lines and branches | 90% | 100% and 100% | same RTL | 100% and 100% | same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same RTL | 29 of 30, 19 of 20 | same RTL |

The macro area is 9,871.5 um2 (at least 9,870) and the outline 229.028 x 154.019 um,
35,274.7 um2 (35,200 to 35,350 at 3:2 and 52%), at both grades.

## Earlier releases

| Release | Commit | Grades signed off | Run and record |
| --- | --- | --- | --- |
| 1.0 | `5f5018f` | 1.06 GHz | Run 12, `runs/run12_release.rst` |
| 1.1 | `0d2b047` | 1.2 GHz | Run 14, `runs/run14_release_fast.rst` |
| 1.2 | `0de5e51` | 1.06 GHz (the 1.2 GHz grade missed `ir`) | Run 23, `runs/run23_release_scd.rst`; runs 22 and 24 at 1.2 GHz |
| 1.3 | `55f9a67` (RTL of `cb4fa58`) | both | Runs 25 and 26, `runs/run25_release13.rst` |

Release 1.2 added the spare-cell base (78 clusters of 16 RVT cells, the specification's
chapter Spare cells), the `reg_clk` root balance on the global routes, one leaf buffer for
each SRAM clock pin, a name-ordered scan restitch that makes the route repeatable, and a
last setup pass on the 1.2 GHz global routes. The RTL of releases 1.0 to 1.2 is that of
`0f8c189`. Release 1.3 repaired three faults of that RTL and two sign-off gaps, each with a
test that fails on the RTL of release 1.2 (`d03eae1`):

| Change | Cause | Test or check |
| --- | --- | --- |
| A read pending before a write is served first, also while both wait for an earlier response (`rtl/csr.sv`, `5440e59`) | The slave served a complete write whenever both were pending and recorded no order, so later writes held the read back (answered at edge 256 instead of 58) | `test=csr`, read order behind a held write response |
| One pair every 8 cycles on surface-like tiles (`rtl/hash_unit.sv`, `rtl/pair_queue.sv`, `9bad53c`, `f2a34a3`) | The XOR-fold hashes put a surface patch's parents on few start slots, and four queued pairs ran out behind one long lookup. Each hash bit became the parity of a mask of at most six key bits, and the queue holds six pairs | `test=workload`, ten surface-like tiles (`FIGURE surface_pair_cycles`); `test=hash`, colliding parents held to the probe-run bound |
| `scan_en` timed to every `SE` pin and clock-gate test enable (`constraints/shift.sdc`, `b3c90e7`) | Both sign-off modes held `scan_en` constant by case analysis, so no path from it was timed | The `shift` mode of sign-off, with 2,000 ps of the 5 ns period; `make scan-en-timing` (`876734a`) |
| No sites east of the keep-out's west edge in the row along its south edge (`flow/pdn_check.tcl`, `b8bd564`) | That row's north rail has no via stack east of x 182.0 um, so its cells drew `VDD` along 45 um of M1 and M2 (2.08% of drop at 1.2 GHz, limit 2%) | Sign-off's `ir` at both grades |

## RTL and outline

The RTL last changed at `88f251b` (hash unit). A change to the RTL needs a reason from a
report, a review finding or a failing test, named in its commit. The outline is set in the
flow (`DIE_AREA`, `CORE_AREA`) and is the specification's locked die area:

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 229.028 | 154.019 | 35,274.7 |
| Core | 224.964 | 149.850 | 33,710.9 |
| Keep-out, north-east | 44.982 | 37.260 | 1,676.0 |

The starting utilization with the RTL of `88f251b` is 52.66% (the formula of
`scripts/check_floorplan.tcl`, CI at `e22b7b3`), which holds it to 52% plus or minus one
point.

## Scripts that this layout no longer needs

The trial metal-only change on spare cells, `make trial-eco` with `tests/eco/sticky_status`
and `signoff/scd_trial.toml` (`runs/trial_eco_sticky_status.rst`), runs at commit
`d03eae1` on the closed database of release 1.2's 1.06 GHz grade. Its RTL copy
(`tests/eco/sticky_status/csr.sv`) predates the read-order repair of release 1.3 and the
hash unit of release 1.4, so it is not run on the current layouts. CI does not run it;
`make status-bits-faults` uses that copy only as its bad input, a STATUS bit that the
top-level testbench does not expect.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and the design
  review table with rows R1 to R14, S1 to S10, G1 to G7 and P1 to P9
  (`doc/design_review.rst`).
- The RTL of every unit at full size (`rtl/`), the reference model (`model/`) and the
  self-checking testbench (`tb/`). Its twelve runs pass under sign-off with 100% of lines
  and branches covered, and 29 of 30 mutants and 19 of 20 in control logic are caught. The
  two survivors, the same as before, are proved equivalent at the boundary of their units
  by `make mutant-proofs` (`doc/design_review.rst`, Surviving mutants); the sign-off check
  still lists them, because it does not read these proofs. In `test=hash`, a tile of
  colliding parents and a tile whose misses must go into the fuller of their two candidate
  banks are held to the probe-run bound of the specification's Throughput section.
- The sustained rate: 8.000 cycles a pair on the dense workload tile, on each of ten
  surface-like tiles (`FIGURE surface_pair_cycles`, figure `bench_surface_pair_cycles`)
  and on each of ten tiles filled to 248 to 256 parents (`FIGURE full_pair_cycles`, figure
  `bench_full_pair_cycles`), a 90-voxel tile of eight poles and one random scene of each of
  nine kinds.
- Constraints for the `func` and `shift` modes (`constraints/`), with `scan_en` timed in
  `shift`, and the flow hooks for scan, floorplan, pins, power grid, port buffers, clock
  tree, repair at global routing, ECO, leakage recovery and views (`flow/`).
- The project's checks, each shown failing on committed bad inputs: floorplan and scan
  rules, constraints and supplies, scan shift through all eight chains, the scan restitch
  guard, the reach of `scan_en` in the shift mode, the four-state reset simulation, the
  unused register bits, utilization with the Vt mix and TT leakage of both databases, clock
  skew, hold classes, spare cells and the figures read from the views.
- CI (`.ci/run`, `make ci`): the function checks and the mutant proofs, both grades through
  global placement with their chains stitched, `signoff run --early` on each, and the
  project's checks on that database.
- Release 1.4 at both grades (runs 27 and 28), as the Status table gives, with
  `runs/signoff.csv` renewed from their `--record` runs.

Open:
- No single `make signoff` or `make signoff-fast` invocation has built and signed off a
  release from one clean checkout. Runs 27 and 28 ran the flow targets with `make` and
  their sign-off as separate `signoff run --record` and `--release` runs, and run 28's ECO
  stage was run again after `c467cef`.
- `doc/integration.rst` gives the figures of releases 1.0 and 1.1 (runs 12 and 14). Runs 27
  and 28 wrote release 1.4's views, and `make view-figures` passed on them, but the
  document has not been brought up to them.
- `feat_ready` into the drain's output register is the 1.2 GHz grade's worst path: run 28
  ended the global-route stage at -71.7 ps there and needed the ECO stage to close it. A
  register stage beside the drain would relieve it and the `u_csr` paths into the drain,
  which is an RTL change that no fault asks for.
- Small repeated net-tracing code between `flow/scan_reorder.tcl`, `flow/scan_stitch.tcl`,
  `scripts/hold_classes.tcl` and `scripts/check_floorplan.tcl`. It is left in the flow
  scripts, because changing them changes the inputs of the placement stage.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the lock, design, testbench, coverage and mutant checks and the proofs of the two surviving mutants, the flow through global placement with the chains stitched, its constraint, supply and floorplan checks, `signoff run --early` on that database, and the reset, scan shift, scan enable and target checks with their bad inputs; beside them the 1.2 GHz grade through global placement with its chains stitched and `signoff run --early` on that database; four parallel streams |
| `make signoff` | Synthesis to GDS, the ECO rounds, leakage recovery and the hand-off views of the recovered database, then `signoff run` on `signoff/scd.toml` and `signoff/scd_recovered.toml` side by side and the project's checks (scan shift through every chain, the reach of `scan_en`, four-state reset simulation, utilization, Vt mix and TT leakage of both databases, clock skew) |
| `make signoff-fast` | The same for the 1.2 GHz grade, in `build/fast`, with `signoff/scd_fast.toml` and `signoff/scd_fast_recovered.toml` |
| `make signoff-checks` | Only the two sign-off runs and the project's checks, on the databases already built |
| `make bench` | The testbench alone under sign-off |
| `make mutant-proofs` | Formal proofs that the two surviving mutants are equivalent, with their fault and cover runs, in `build/formal` (62 s on four threads) |
| `make place`, `make route`, `make final`, `make eco`, `make recover`, `make views` | The flow up to one stage, in `build/flow`; with `SCD_GRADE=scd_fast` the 1.2 GHz grade's, in `build/fast/flow` |
| `make scan-shift`, `make scan-en-timing`, `make reset-xcheck`, `make status-bits`, `make targets`, `make targets-recovered`, `make clock-skew`, `make hold-classes`, `make view-figures` | One project check; each has a `-faults` target (`check-floorplan-faults`, `clock-skew-faults`, ...) that shows it failing on a bad input |
| `make spare-check`, `make spare-check-faults`, `make spare-map` | The spare cells of the global placement or of `SPARE_ODB`: counts by kind and clock, reach, placement and connections; its three bad inputs; the spare map of the recovered database in the views |
| `make trial-eco` | The trial metal-only change on spare cells (`tests/eco/sticky_status`) and its sign-off |
| `make power-sources` | The bump feed points of `signoff/scd_power.toml` (`signoff/scd_fast_power.toml` for the 1.2 GHz grade) from the placed database |
| `make picture`, `make layout-picture` | The placement and layout pictures of `runs/` |

`.ci/run` runs `make ci` from a clean checkout. Runs and their records are in `runs/`, the
specification and the review table in `doc/`.
