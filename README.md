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

![Recovered database of run 26, release 1.3 at 1.2 GHz: macros, keep-out and cells by unit (make layout-picture)](runs/run26_recovered.png)

## Status

The RTL of `88f251b` changes the hash unit so that tiles filled toward the table's 256
parents keep one pair every 8 cycles: a miss goes into the candidate bank with the shorter
probe run, and new hash masks spread poles and walls (release 1.4, see Open). Its layouts
at both grades are not signed off yet. The signed-off layouts below are release 1.3's,
whose hash unit is that of `cb4fa58`.

Release 1.3 is signed off at both grades: `signoff run --release` gave SIGNOFF PASS on the
closed and the recovered database of each. It repairs three faults of the RTL, times
`scan_en` at sign-off and removes the weak spot of the power grid under the keep-out. Its RTL and tests are at `cb4fa58`, its
scan enable check at `876734a` and the last sign-off configuration change at `55f9a67`.
Its layouts were built by run 25 (1.06 GHz) and run 26 (1.2 GHz), each one `make signoff`
(`make signoff-fast`) on a clean clone of `f2a34a3` at seven threads with an empty HOME,
fast-forwarded during global placement to `cb4fa58` (testbench only) and before sign-off
to `55f9a67` (`runs/run25_release13.rst`).

Sign-off of release 1.3, on the databases of runs 25 and 26:

| Database | `signoff run --record` (configuration of `cb4fa58`) | `signoff run --release` (configuration of `55f9a67`) |
| --- | --- | --- |
| 1.06 GHz closed (`signoff/scd.toml`) | every check passed but `crossings` | **SIGNOFF PASS** scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| 1.06 GHz recovered (`signoff/scd_recovered.toml`) | every check passed but `crossings` | **SIGNOFF PASS** scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults |
| 1.2 GHz closed (`signoff/scd_fast.toml`) | every check passed but `crossings` | **SIGNOFF PASS** scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| 1.2 GHz recovered (`signoff/scd_fast_recovered.toml`) | every check passed but `crossings` | **SIGNOFF PASS** scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults |

`crossings` failed in the `--record` runs on two reset crossings that the free `scan_en`
opens in the shift mode, which the configuration listed for `func` only. `55f9a67` lists
them for `shift` too, and `signoff run --only crossings` then passes on all four
databases. All four databases are signed off under `--release`.

CI passed on a clean clone of `876734a` with an empty HOME in 884 s, while runs 25 and 26
shared the machine. Later commits change the sign-off configuration's crossing list, run
records, `runs/signoff.csv` and this README.

The earlier signed-off layouts have the RTL of `0f8c189`, which has the three faults:
release 1.2 at 1.06 GHz (run 23, commit `0de5e51`) and release 1.1 at 1.2 GHz (run 14,
commit `0d2b047`).

## Release 1.3

Release 1.3 changes the RTL for three faults that the testbench now shows, times `scan_en`
at sign-off and feeds the corner under the keep-out that missed the IR-drop limit at
1.2 GHz. Each fault has a test in the testbench that fails on the RTL of release 1.2
(`d03eae1`) and passes on this one.

| Change | Cause | Test or check |
| --- | --- | --- |
| A read pending before a write is served first, also while both wait for an earlier response (`rtl/csr.sv`, `5440e59`) | The slave served a complete write whenever both were pending and recorded no order, so later writes held the read back (answered at edge 256 instead of 58) | `test=csr`, read order behind a held write response |
| One pair every 8 cycles on surface-like tiles (`rtl/hash_unit.sv`, `rtl/pair_queue.sv`, `9bad53c`, `f2a34a3`) | The XOR-fold hashes put a surface patch's parents on few start slots (probe runs of 20 to 39), and four queued pairs (32 cycles of MAC work) ran out behind one long lookup. Each hash bit is now the parity of a mask of at most six key bits (`scripts/hash_masks.py`), and the queue holds six pairs | `test=workload`, ten surface-like tiles at most 8.0 cycles a pair each (`FIGURE surface_pair_cycles`); `test=hash`, colliding parents held to the probe-run bound of the specification's Throughput section |
| `scan_en` timed to every `SE` pin and clock-gate test enable (`constraints/shift.sdc`, `b3c90e7`) | Both sign-off modes held `scan_en` constant by case analysis, so no path from it was timed | The `shift` mode of sign-off, setup and hold at every corner, with 2,000 ps of the 5 ns period; `make scan-en-timing` (`876734a`), which fails when any of the 8,987 enables is not reached and fails on its bad input, `scan_en` held high as before |
| No sites east of the keep-out's west edge in the row along its south edge (`flow/pdn_check.tcl`, `b8bd564`) | That row's north rail has no via stack east of x 182.0 um, because its M3 and M4 pads would enter the keep-out's blockages. Its cells drew `VDD` along 45 um of M1 and M2 (2.08% of drop at 1.2 GHz, limit 2%) | Sign-off's `ir` at both grades |

The interface and the specification also state seven behaviours that a verifier had to
guess (`3886e97`): the rows that a register reset during a drain leaves unspecified, the
order of requests that wait for a response, the weight error lost in a register reset,
STATUS during a core reset, the first idle offer after a tile or a load, the weight beats
written at a core reset, and the layout of the hash key.

The pair queue holds six pairs rather than eight because eight took the starting
utilization of the locked outline to 53.20%, outside the floorplan check's 52% plus or
minus one point. Six give 52.39%, and on the RTL they gave 8.000 cycles a pair on 400
surface-like and 80 dense tiles (seeds 1 to 20 of a scratch rate bench), where four left
one tile at 8.032. Colliding parents cannot keep the rate, since successive lookups do not
overlap in a bank. The specification's Throughput section bounds PAIR_CYCLES by the probe
runs, and the testbench checks that bound on a tile of twenty parents with equal banks and
start slots (636 cycles for 60 pairs against a bound of 642). The bound describes lookup
timing that the repair left unchanged, so the same tile also meets it on release 1.2's RTL.

Sign-off figures of release 1.3 (the `--record` runs on each database; the `--release`
runs read the same layouts):

| Figure | 1.06 GHz closed | 1.06 GHz recovered | 1.2 GHz closed | 1.2 GHz recovered |
| --- | --- | --- | --- | --- |
| `--record` run | all checks pass but `crossings` | all checks pass but `crossings` | all checks pass but `crossings` | all checks pass but `crossings` |
| Setup at SS / TT / FF, func (ps) | +15.8/+127.6/+189.6 | +5.1/+126.8/+189.3 | +9.6/+125.3/+182.1 | +5.3/+125.4/+182.0 |
| Setup at SS, shift (ps) | +2141.5 | +2049.8 | +2036.9 | +2037.7 |
| Hold at SS / TT / FF (ps) | +14.4/+15.6/+8.4 | +26.3/+17.4/+8.4 | +26.0/+18.6/+8.5 | +25.6/+18.5/+8.6 |
| IR drop VDD / VSS (%) | 1.67 / 1.61 | 1.67 / 1.61 | 1.88 / 1.82 | 1.88 / 1.82 |
| Worst `core_clk` port register at SS (ps) | 42.5 (limit 47.15) | 42.6 | 32.8 (limit 41.65) | 32.9 |
| Clock pin slew (ps) | 24.7 | 24.7 | 22.7 | 22.6 |
| Cell area (um2) | 8,626.9 | 8,626.9 | 8,771.3 | 8,771.3 |
| Placed cells | 63,129 | 63,129 | 64,384 | 64,384 |
| Power at TT (mW) | 80.57 | 80.47 | 91.29 | 91.23 |
| Router violations / DRC | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |

| Project check (`make signoff-checks`) | 1.06 GHz, run 25 | 1.2 GHz, run 26 |
| --- | --- | --- |
| Scan shift through all eight chains, `scan_en` reach, four-state reset, spare check on both databases, restitch guard, view figures | pass | pass |
| Tree means and `core_clk` port registers (`make clock-skew`) | pass (tree means -5.4 / +6.0 / +12.2 ps at SS / TT / FF; port registers 42.5 / 29.8 / 22.1 ps from the mean, limit 47.2) | pass (tree means -8.6 / +2.0 / +7.4 ps at SS / TT / FF; port registers 32.8 / 30.5 / 29.9 ps from the mean, limit 41.7) |
| RVT share of logic cells, closed / recovered | 94.40% / 99.63% (SLVT 0.49% / 0.03%) | 96.76% / 98.33% (SLVT 0.00%) |
| Cell leakage at TT without spares, closed / recovered | 13.707 / 7.437 uW | 9.588 / 8.446 uW |

The `VDD` drop at 1.2 GHz is 1.88%, at the hash bank SRAMs as in release 1.1 (1.89%); at the
keep-out's south-east corner, where run 24 read 2.08%, it is now 0.52%. The worst paths of
the shift mode are those from `scan_en` to the clock gates' test enables (+2,141.5 ps at
1.06 GHz), so `scan_en` is timed. Power on the workload is not comparable with release 1.2's, because
the workload run now also drives the ten surface-like tiles.

## Targets of release 1.0 (1.06 GHz)

| Target | Specification | Closed database | Recovered database |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup met in every mode | +4.6 ps in `func`, +2,508 ps in `shift` | +4.6 ps in `func`, +2,490 ps in `shift` |
| Setup at TT and FF | met | +142.8, +202.7 ps | +143.0, +200.6 ps |
| Hold at SS, TT and FF | met | +14.2, +12.8, +9.7 ps | +23.9, +15.5, +9.9 ps |
| Register clock | 1,886 ps | met | met |
| Difference between the two clock trees | within 47 ps at every corner | 20.5 ps at SS, 3.7 at TT, 6.2 at FF (`make clock-skew`) | same tree |
| Port registers from their clock's mean arrival | within 47.15 ps (5% of the period) | `core_clk` 35.3 / 31.3 / 28.4 ps at SS / TT / FF; `reg_clk` within 11.8 ps | `core_clk` 35.2 ps at SS; `reg_clk` 11.7 ps |
| Worst clock pin slew | 60 ps | 56.6 ps at TT | 56.6 ps |
| Function of the final netlist | equal to synthesis, testbench passes at gate level | equivalent; 24 of 24 gate-level tests pass | equivalent; 24 of 24 pass; `frozen` ports, logic, tree, placement and layers unchanged |
| Sustained rate within a tile | at most 8.0 cycles a pair | 8.000 | same RTL |
| Placed cells | about 50,000 | 61,249 logic cells (52,433 without buffers and ties) | same cells |
| Macro area | at least 9,870 um2 | 9,871.5 um2 | same |
| Outline, 3:2 at 52% | 35,200 to 35,350 um2 | 229.028 x 154.019 um = 35,274.7 um2 | same |
| Static IR drop per rail | 2% | 1.67% VDD, 1.61% VSS | 1.67%, 1.61% |
| Routing, DRC, LVS | clean | 0 router violations; kit deck 0 violations on its windows; LVS passed | same |
| Electrical | slew, capacitance, fanout within limits | passes | passes |
| SLVT share | at most 35% | 0.40% | 0.08% |
| RVT share | at least 30% | 94.65% | 99.64% |
| TT leakage | reported | 1,302.1 uW (13.1 uW cells, 1,289.0 uW SRAM Liberty) | 1,296.7 uW (7.7 uW cells: 5.4 uW or 41.2% recovered) |
| Power on the workload at TT | reported | 77.47 mW (57.06 mW SRAM Liberty) | 77.39 mW |
| Coverage of lines and branches | 90% | 100% and 100% | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL |

Setup, hold, port registers, clock slew, function, IR drop, routing, DRC, LVS, power and
the testbench figures are sign-off's (`build/signoff/full` and `build/signoff/recovered`
of run 12); the tree difference is `make clock-skew` and the Vt mix and leakage `make
targets-recovered`, both in the same invocation. The closed database was
already 94.65% RVT, so the recovery could gain at most the 13.1 uW of cell leakage less
what the timing-critical cells need; it gained 5.4 uW, 0.41% of the total, which the SRAM
Liberty dominates. Figures that rest on the SRAM Liberty, which the kit gives at a typical
corner only, are estimates: timing into and out of the SRAMs, power, IR drop and SRAM
leakage.

## Targets of release 1.1 (1.2 GHz)

The 1.2 GHz grade is the same RTL, floorplan, grid and scripts with `SCD_GRADE=scd_fast`:
an 833 ps core clock, a 1,666 ps register clock, stream budgets of 376 ps in and 336 ps out,
and SRAM power for IR drop scaled to 1.2 GHz (`signoff/scd_fast.limits.toml`). Release 1.1
is run 14's pair of databases, at commit `0d2b047`. Setup, hold, port registers, clock slew,
function, IR drop, routing, DRC, LVS and power are sign-off's (`build/fast/signoff/full` and
`build/fast/signoff/recovered` of run 14); the tree difference is `make clock-skew` and the
Vt mix and leakage `make targets-recovered`, in the same invocation. Run 13 gave the same
figures, from byte-identical databases.

| Target | Specification | Closed database | Recovered database |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps, setup met in every mode | +8.8 ps in `func`, +2,557 ps in `shift`; +125.6 at TT, +186.4 at FF | +5.2 ps in `func`, +2,549 ps in `shift`; +126.4 at TT, +186.4 at FF |
| Hold at SS, TT and FF | met | +28.0, +16.7, +7.2 ps | +26.7, +17.5, +7.2 ps |
| Register clock | 1,666 ps | met | met |
| Difference between the two clock trees | within 41.7 ps at every corner | 37.2 ps at SS, 18.4 at TT, 7.8 at FF (`make clock-skew`) | same tree |
| Port registers from their clock's mean arrival | within 41.7 ps (5% of the period) | `core_clk` 31.6 / 22.8 / 21.7 ps at SS / TT / FF; `reg_clk` within 8.1 ps (`make clock-skew`) | same tree |
| Worst clock pin slew | 60 ps | 58.5 ps at TT | 58.5 ps |
| Function of the final netlist | equal to synthesis, testbench passes at gate level | equivalent; 24 of 24 gate-level tests pass | equivalent; 24 of 24 pass; `frozen` ports, logic, tree, placement and layers unchanged |
| Placed cells | about 50,000 | 62,010 logic cells | same cells |
| Outline | 229.028 x 154.019 um | 35,274.7 um2, the 1.06 GHz grade's | same |
| Static IR drop per rail | 2% | 1.89% VDD, 1.82% VSS | 1.89%, 1.82% |
| Routing, DRC, LVS | clean | 0 router violations after the ECO route (4 before); kit deck 0 violations; LVS passed | same |
| SLVT share | at most 35% | 0.01% | 0.00% (0 cells) |
| RVT share | at least 30% | 97.76% | 99.07% |
| TT leakage | reported | 1,297.9 uW (8.9 uW cells, 1,289.0 uW SRAM Liberty) | 1,296.7 uW (7.7 uW cells: 1.1 uW recovered) |
| Power on the workload at TT | reported | 87.71 mW (64.48 mW SRAM Liberty) | 87.67 mW |

The grade closed with almost no Vt change: the repair after the clock tree and on the
global routes resized the paths that miss 833 ps at RVT, and used LVT on 1,385 cells and
SLVT on 6. The recovery then swapped 807 LVT and 6 SLVT cells back to RVT. `make
targets-recovered` prints these figures beside release 1.0's.

## Release 1.2

Measured. The 1.06 GHz figures are those of run 23 (`runs/run23_release_scd.rst`, the
grade's release run, clean clone of `0de5e51`), which equal run 20's. The 1.2 GHz figures are
those of run 22 through the detailed route (clean clone of `0de5e51`) and of run 24 after it
(`runs/run24_fast_eco.rst`, the same clone at `012f9c2`):

| Figure | 1.06 GHz grade, run 23 | Release 1.0 | 1.2 GHz grade, runs 22 and 24 | Release 1.1 |
| --- | --- | --- | --- | --- |
| Spare cells, flops | 1,248, 156 (136 `core_clk`, 20 `reg_clk`) | none | 1,248, 156 (136, 20; run 17) | none |
| Largest distance to a spare flop, to one on the own clock | 18.41, 17.98 um (both final databases) | \- | 18.7, 18.1 um (after the tree, run 17) | \- |
| Router violations after detailed routing | 0 after 5 iterations | 2 after 64 | 0 after 7 iterations | 4 |
| Tree means at SS / TT / FF (`make clock-skew`) | -14.6 / -2.4 / +4.0 ps | 20.5 / 3.7 / 6.2 ps | -3.3 / +4.9 / +9.7 ps on the global routes (run 21, fresh session) | 37.2 / 18.4 / 7.8 ps |
| Worst clock pin slew at TT (sign-off) | 32.5 ps | 56.6 ps | 31.0 / 31.1 ps | 58.5 ps |
| Setup at SS at the end of the global-route stage | +14.2 ps | \- | -1.1 ps (-13.4 ps before the last pass) | -3.7 ps |
| Setup at SS before the ECO stage | -28.0 ps | +4.6 ps | +12.3 ps | +8.0 ps |
| Setup at SS / hold at FF at sign-off, closed | +9.3 / +9.1 ps | +4.6 / +9.7 ps | +12.5 / +5.9 ps | +8.8 / +7.2 ps |
| Setup at SS / hold at FF at sign-off, recovered | +5.8 / +10.0 ps | +4.6 / +9.9 ps | +5.4 / +5.9 ps | +5.2 / +7.2 ps |
| `signoff run` on the closed / recovered database | SIGNOFF PASS (29) / SIGNOFF PASS (30), also `--release` | SIGNOFF PASS on both | SIGNOFF FAIL on both: `ir`, `record` (27 / 28 passed) | SIGNOFF PASS on both |
| IR drop VDD / VSS (sign-off) | 1.68% / 1.62% | 1.67% / 1.61% | **2.08%** / 1.83% | 1.89% / 1.82% |
| Worst `core_clk` port register at SS (sign-off) | 41.1 ps (limit 47.15) | 35.3 ps | 32.4 ps (limit 41.65) | 31.6 ps |
| Logic cells without spares, RVT closed / recovered | 60,915, 94.51% / 99.73% | 61,249, 94.65% / 99.64% | not counted (the run's project checks had not ended) | 62,010, 97.76% / 99.07% |
| Cell leakage at TT without spares, closed / recovered (spares) | 12.635 / 7.530 uW (0.156 uW) | 13.096 / 7.699 uW | not counted | 8.859 / 7.727 uW |
| Power at TT on the workload, closed | 78.15 mW | \- | 88.54 mW | \- |
| `feat_ready` into the drain, `u_csr` into the drain, at SS | +35.2, +9.3 ps (closed, extracted, run 20) | \- | +24.9, +25.2 ps (global routes, run 21, fresh session) | \- |

## Earlier releases

| Release | Commit | Grades signed off | Run and record |
| --- | --- | --- | --- |
| 1.0 | `5f5018f` | 1.06 GHz | Run 12, `runs/run12_release.rst` |
| 1.1 | `0d2b047` | 1.2 GHz | Run 14, `runs/run14_release_fast.rst` |
| 1.2 | `0de5e51` | 1.06 GHz (the 1.2 GHz grade missed `ir`) | Run 23, `runs/run23_release_scd.rst`; runs 22 and 24 at 1.2 GHz |

Release 1.2 added the spare-cell base (78 clusters of 16 RVT cells, the specification's
chapter Spare cells), the `reg_clk` root balance on the global routes, one leaf buffer for
each SRAM clock pin, a name-ordered scan restitch that makes the route repeatable, and a
last setup pass on the 1.2 GHz global routes. The RTL of releases 1.0 to 1.2 is that of
`0f8c189`, and it has the three faults that release 1.3 repairs.

## RTL and outline

The RTL last changed at `88f251b` (hash unit). A change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. The outline is set in the flow
(`DIE_AREA`, `CORE_AREA`) and is the specification's locked die area:

| Outline | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 229.028 | 154.019 | 35,274.7 |
| Core | 224.964 | 149.850 | 33,710.9 |
| Keep-out, north-east | 44.982 | 37.260 | 1,676.0 |

The starting utilization with the RTL of `f2a34a3` is 52.39% (run 25's floorplan, the
formula of `scripts/check_floorplan.tcl`), which holds it to 52% plus or minus one point.

## Scripts that this layout no longer needs

The trial metal-only change on spare cells, `make trial-eco` with `tests/eco/sticky_status`
and `signoff/scd_trial.toml` (`runs/trial_eco_sticky_status.rst`), runs at commit
`d03eae1` on the closed database of release 1.2's 1.06 GHz grade. Its RTL copy
(`tests/eco/sticky_status/csr.sv`) predates the read-order repair, so it is not run on
release 1.3. CI does not run it; `make
status-bits-faults` uses that copy only as its bad input, a STATUS bit that the top-level
testbench does not expect.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and the design
  review table with rows R1 to R14, S1 to S10, G1 to G7 and P1 to P9
  (`doc/design_review.rst`).
- The RTL of every unit at full size (`rtl/`) with the three repairs of release 1.3, the
  reference model (`model/`) and the self-checking testbench (`tb/`). Its twelve runs pass
  under sign-off with 100% of lines (840) and branches (356) covered, and 29 of 30 mutants
  and 19 of 20 in control logic are caught (CI at `cb4fa58`). The two survivors, the same
  as before, are proved equivalent at the boundary of their units by `make mutant-proofs`
  (`doc/design_review.rst`, Surviving mutants); the sign-off check still lists them,
  because it does not read these proofs. In `test=hash`, a tile of colliding parents and a
  tile whose misses must go into the fuller of their two candidate banks are held to the
  probe-run bound of the specification's Throughput section, which a hash unit that inserts
  into the emptier bank exceeds on the second tile (1,198 cycles against 945).
- The sustained rate: 8.000 cycles a pair on the dense workload tile, on each of ten
  surface-like tiles (`FIGURE surface_pair_cycles`, figure `bench_surface_pair_cycles`)
  and, with the hash unit of `88f251b`, on each of ten tiles filled to 248 to 256 parents
  (`FIGURE full_pair_cycles`, figure `bench_full_pair_cycles`). These are a 90-voxel tile
  of eight poles and one random scene of each of nine kinds: flat and sloped ground, a
  wall, a box, scan rings, sparse points, poles, a dense cube and a street. The pole tile
  took 2,405 cycles for 281 pairs (8.589) with the hash unit of `ea10275`.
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
- Release 1.3 at both grades (runs 25 and 26), SIGNOFF PASS under `--release` on all four
  databases: 0 router violations and 0 DRC, setup
  and hold met at every corner in both modes, IR drop under 2% on both rails at both grades
  (the 1.2 GHz `VDD` miss of run 24 is gone), every project check passing, and
  `runs/signoff.csv` renewed from their `--record` runs.
- Releases 1.0, 1.1 and 1.2 (1.06 GHz) as recorded above, on the RTL of `0f8c189`.

Open:
- Release 1.4, the layouts of the hash unit of `88f251b` at both grades, and their
  sign-off.
- A single clean invocation of release 1.3: both invocations ended with status 2 (run 25 on
  `crossings` in its own sign-off runs, which had read the configuration before `55f9a67`,
  run 26 because its sign-off runs were stopped for memory), so the release rests on the
  separate `--record` and `--release` runs on their databases. A `make signoff` and `make
  signoff-fast` from a clean checkout of `55f9a67` or later is still to be run.
- `doc/integration.rst` gives the figures of releases 1.0 and 1.1 (runs 12 and 14). Runs 25
  and 26 wrote release 1.3's views, and `make view-figures` passed on them, but the document
  has not been brought up to them.
- The `u_csr` to drain path was the 1.06 GHz grade's worst in run 20 (+9.3 ps); in run 25
  the worst is `feat_ready` into the drain's feature register (+15.8 ps). A register stage
  beside the drain would relieve both, which is an RTL change that no fault asks for.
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
