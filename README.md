# Concarneau-SCD

Concarneau-SCD is the stride-2 sparse convolution downsampling unit of a lidar detection
NPU. It takes a stream of occupied voxels, finds the one to eight parents of each voxel
under a 3x3x3 kernel at stride 2, gives every new parent an output index through a
four-bank hash table, accumulates 16 INT32 output channels for each parent with 32 INT8
multiply lanes, and at the end of a tile scales every row back to INT8 and sends it out in
index order. It is one flat ASAP7 macro with ten SRAMs, built with OpenROAD-flow-scripts and
the project's own Tcl hooks in two speed grades from one RTL and one set of scripts: `scd`,
with a 943 ps core clock and a 1,886 ps register clock (1.06 GHz, release 1.0), and
`scd_fast`, with 833 ps and 1,666 ps (1.2 GHz, release 1.1), in the same outline and pins.

![Recovered database of run 12: macros, keep-out and cells by unit (make layout-picture)](runs/run12_recovered.png)

## Status

Release 1.0, the 1.06 GHz grade, is signed off. Run 12 (`runs/run12_release.rst`) is one `make signoff` on a
clean clone of commit `5f5018f` with an empty HOME, in a single invocation and with the
clone unchanged. It rebuilt the closed macro, the ECO round, the leakage-recovered macro
and the views, gave **SIGNOFF PASS** on `signoff/scd.toml` and on
`signoff/scd_recovered.toml`, passed every project check and ended with status 0 after
5 h 13 min (18,786 s). `signoff run --release`, started on each database of run 12 as
soon as the invocation had built it, gave SIGNOFF PASS on both configurations, with the
`lock` check comparing the specification's locked limits.

Release 1.1, the 1.2 GHz grade, is signed off. Run 14 (`runs/run14_release_fast.rst`) is
one `make signoff-fast` on a clean clone of commit `0d2b047` with an empty HOME, in a single
invocation and with the clone unchanged. It built the grade's closed macro, its ECO round,
the recovered macro and the views, gave **SIGNOFF PASS** on `signoff/scd_fast.toml` and on
`signoff/scd_fast_recovered.toml`, passed every project check and ended with status 0
after 4 h 36 min (16,589 s). `signoff run --release`, started on each database of run 14
as soon as the invocation had built it, gave SIGNOFF PASS on both configurations, with the
`lock` check comparing the specification's locked limits. Run 14's databases and views are
identical to those of run 13 (`runs/run13_fast_grade.rst`), the grade's first run, built
stage by stage in the working checkout.

Release 1.2 adds spare cells to the base of both grades and removes the causes of the open
layout findings. Its 1.06 GHz grade is signed off: run 23 (`runs/run23_release_scd.rst`) is
one `make signoff` on a clean clone of `0de5e51` with an empty HOME, in a single invocation
and with the clone unchanged. It gave **SIGNOFF PASS** on `signoff/scd.toml` and
`signoff/scd_recovered.toml`, also under `--release`, passed every project check and ended
with status 0 after 5 h 37 min (20,194 s), with the same layout and figures as run 20. Its
1.2 GHz grade is not signed off. Its release run (run 22, clean clone of `0de5e51`) was
stopped in the ECO round, whose far-load buffering missed pins with brackets in their
names; `012f9c2` fixes that. Continued in the same clone with the fix (run 24,
`runs/run24_fast_eco.rst`), both databases pass every sign-off check but two: `ir`, with
2.08% of drop on `VDD` (limit 2%) in the row under the keep-out's east end, and `record`,
whose rows for this grade are still release 1.1's.

The figures below come from run 12, at commit `5f5018f`, except those of the 1.2 GHz grade,
which come from run 14, at commit `0d2b047`. Releases 1.0 and 1.1 are built from those
commits.

## Targets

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

## Release 1.0

Release 1.0 is run 12's pair of databases, at commit `5f5018f` (figures above). In the same
invocation, `make signoff` printed:

```text
SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`signoff run --release` on the same databases, in the same clone, printed (the closed one
from 13:11 to 13:31 during the recovery, the recovered one from 13:25 to 14:02 beside the
views and the invocation's own sign-off runs):

```text
SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS scd_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

A folder beside the clone was linked to the specification's lock folder, so that `lock`
compared the two locked limits files in every one of these runs (0 of 2 missing or
changed). The hand-off views are built by `make views` from the recovered database into
`build/views` and are described in `doc/integration.rst`.

## The 1.2 GHz grade (release 1.1)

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

## Release 1.1

Release 1.1 is run 14's pair of databases, at commit `0d2b047` (figures above). In the same
invocation, `make signoff-fast` printed:

```text
SIGNOFF PASS scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`signoff run --release` on the same databases, in the same clone, printed (the closed one
from 04:07 to 04:26 during the recovery, the recovered one from 04:21 to 04:55 beside the
views and the invocation's own sign-off runs):

```text
SIGNOFF PASS scd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS scd_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`lock` compared the locked files in every one of these runs (0 of 5 missing or changed).
The grade's views are built by `make views SCD_GRADE=scd_fast` into `build/fast/views`,
under the same file names as release 1.0's.

## Release 1.2 (1.06 GHz signed off, 1.2 GHz open)

Release 1.2 keeps the RTL and changes the base layout of both grades:

- **Spare cells.** 78 clusters of 16 RVT cells (two scan flops, inverters, a buffer, NAND2,
  NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 and their own tie cells), 1,248 cells in all, about
  2% of the logic, so that every cell lies within 20 um of a spare flop and every design
  flop within 20 um of one on its own clock. The spare flops sit on ungated leaves and in
  the scan chains. The plan, and how a metal-only change uses it, is the specification's
  chapter Spare cells, reviewed in rows P1 to P9 of `doc/design_review.rst`. `make
  spare-check` measures it and fails on its three bad inputs, CI runs it at global
  placement for both grades, and `make views` writes the spare map `scd_spares.csv`.
- **Review row S10.** The keep-out's M1 and M2 blockages start at the edge rail's top.
- **Tree means.** The tree step measures the `reg_clk` chain in a fresh session, so that
  the `core_clk` port net is estimated as `make clock-skew` estimates it, and the
  global-route stage balances the chain again after the gate balance, taking out root
  buffers while that lowers the worst difference over SS, TT and FF (`6865430`).
- **Setup on the 1.2 GHz global routes.** A last setup pass without new buffers follows the
  hold repair at that grade (`SCD_GRT_LAST_SETUP`, `b37433f`).
- **SRAM clock pins.** Each SRAM has a leaf buffer of its own.
- **Repeatable routing.** The restitch after the tree removes its scan buffers in name
  order (`runs/run15_route_repeat.rst`); two tree steps from run 20's placement gave
  byte-identical databases.
- **Far clock buffers.** Clock buffers that the tree builder left across an SRAM from
  their loads are moved to them.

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

Run 23 is the 1.06 GHz grade's release run. Its placement and tree databases are
byte-identical to run 20's, and the DEF of its detailed route equals run 20's, so two whole
builds from clean clones now give the same route (the finding of runs 11 and 12); its
sign-off figures equal run 20's. Run 22's detailed route likewise equals run 21's at the
1.2 GHz grade. Run 22 and run 23 ran side by side, their detailed routes overlapping at
about 45 GB in all.

Run 22's ECO round at 1.2 GHz left two slew misses (328.4 ps at
`u_accumulator.row[15][6]$_DFFE_PP_/D` and 324.7 ps at its driver, limit 320): the stage's
far-load buffering passed the timer an escaped pin name, found no pin and still counted
the net. `012f9c2` looks the pin up plainly, warns when it finds none, counts only what it
buffered and buffers the loads of a driver over the limit; the 1.06 GHz grade's round has
no slew miss after repair, so that grade is unchanged. With the fix, run 24's one ECO round
ended clean, and sign-off then found the `VDD` drop at 2.08% in the top row under the
keep-out at the core's east edge (release 1.1: 1.89%), where 55 instances lie over 1.89%.
What in the spare base moved current to that corner was not traced.

Run 20 (`runs/run20_release_scd.rst`) is `make signoff` of the 1.06 GHz grade on a clean
clone of `6865430`. The global-route stage took one of the seven `reg_clk` root buffers out,
and `make clock-skew` passed at every corner. All four sign-off runs passed, the
`--release` ones included; 0 router violations after the detailed route (no short at the
keep-out edge, review row S10) and after the ECO route, whose route took three attempts
past pins without access. Every project check passed but `make scan-reorder-faults`: on
this tree database the restitch ended chain 0 on the same flop as before, so the bad-input
case hung its shared buffer where the old restitch does not move it, and the guard had
nothing to stop. The case now picks a chain whose last flop the restitch changes
(`38303ad`), and passes on run 20's and run 21's tree databases. The worst path of the
grade is `u_csr` into the drain's `shifted_byte` registers (+9.3 ps, run 19: +21.4 ps).
`make stage-slack` gives both review paths on any stage's database.

Run 19 (`runs/run19_release_candidate.rst`) is `make signoff` of the 1.06 GHz grade on a
clean clone of `248d35b`, with the whole spare base. Both databases give SIGNOFF PASS under
`--release`: setup +21.4 ps closed and +7.7 ps recovered at SS, hold +9.9 ps at FF, 0
router violations after detailed routing and after the ECO route, clock pin slew 34.1 ps,
port registers 30.9 ps, IR drop 1.68%, 78.13 mW, cell leakage 12.196 to 7.753 uW, spare
check passing on both databases. The invocation ended with status 2 for two reasons:

- `make clock-skew`: the `reg_clk` tree mean lies 48.8 ps after the `core_clk` mean at SS
  (limit 47.2 ps; 26.1 and 13.7 ps at TT and FF). The tree step balanced the chain at
  -20.2 ps, and the gate balance on the global routes then moved the drain's gated tree
  earlier. The root balance of run 20 answers it.
- `routing` of the closed configuration in `make signoff-checks` was ended by the kernel's
  OOM killer while four sign-off runs shared the machine with two flow experiments; the
  `--release` run on the same database passed it.

Run 18 (`runs/run18_fast_grt.rst`) traced the 1.2 GHz grade's setup on the global routes to
`feat_ready`, whose paths cross to the drain's state logic 80 um west and come back, and to
the gate balance, which moved the drain's gated tree 25.7 ps earlier for 2.2 ps on the worst
port register. The global-route stage now keeps the gates where the tree step hung them
unless a move brings the port registers inside their limit, delays the leaves of input
capture registers whose port paths miss (within the port-register limit). The feature
paths gain 30 ps, but the stage still ends at
-13.5 ps (E6; release 1.1: -3.7 ps), after its hold buffers are legalized and routed, and
with the gate kept the worst port register stays at 46.8 ps on the global routes (limit
41.65). These two changes came after `248d35b`, so
run 19 does not have them. Run 21 (`runs/run21_fast_grt.rst`) adds a last setup pass without
new buffers after the hold repair, and the stage ends at -1.1 ps; in run 21 the gate
balance moved the drain's gate, which brought the worst port register from 47.7 to 37.6 ps,
inside the limit, and the stage ended with it at 38.4 ps.
Run 16 (`runs/run16_spare_base.rst`) started before the last four flow commits: its spare
flops kept the clocks of the first global placement, its spare gates' supplies were tied
by a scratch script before routing, and it has neither the name-order restitch nor the
clock buffer move. The 1.2 GHz grade's first build stopped at global routing, where a
drain branch left across the partial-sum pair held its output registers up to 168.6 ps
late and setup at -155.8 ps; the clock buffer move was made for it. A trial metal-only
change on spares (`tests/eco/sticky_status`, `signoff/scd_trial.toml`, `make trial-eco`),
a sticky write error bit in STATUS from one spare flop and four spare gates, was routed on
run 16's closed database with every cell held: 29 sign-off checks pass, `frozen` among
them, and the verdict is SIGNOFF FAIL on `record` alone, since the unreleased trial has no
row in `runs/signoff.csv` (`runs/trial_eco_sticky_status.rst`).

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
  review table with rows R1 to R14, S1 to S10, G1 to G7 and P1 to P9 (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`, with the figures of runs 12 and 14).
- The RTL of every unit at full size (`rtl/`), frozen, the reference model (`model/`) and
  the self-checking testbench (`tb/`), whose twelve runs pass under sign-off with 100% of
  lines and branches covered.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow hooks for
  scan, floorplan, pins, power grid, port buffers, clock tree, repair at global routing,
  ECO, leakage recovery and views (`flow/`).
- Release 1.1: one `make signoff-fast` from a clean checkout in a single invocation (run
  14) signs off both databases of the 1.2 GHz grade, also under `--release`, and every
  project check passes.
- One `make signoff` from a clean checkout in a single invocation (run 12): both
  configurations sign off and every project check passes, with the coordinate output
  queue placed in channel D (review row S7).
- Port registers: the leaf balance at global routing took the worst `core_clk` port
  register from 50.3 to 33.0 ps, and sign-off read 35.3 ps at SS on run 12 against 47.15
  (run 6: 55.4 ps, run 8: 47.5 ps).
- Function of the routed netlist, after the restitch fault that run 8's sign-off found was
  fixed at `85a791e`: `equiv` and the 24 gate-level tests pass.
- Repair of slew, setup and hold on global-route parasitics: detailed routing of runs 7 to
  12 starts with no overflow, no electrical violation and setup met (run 6: -186.5 ps).
- The ECO stage: rounds on fresh extractions, ending when every corner's extracted setup
  and hold reach 1 ps, with the keep-out's rail-edge strip blocked during the route. Run
  12's round cleared the two shorts that its detailed route had left and extracted setup
  +4.6 ps and hold +9.7 ps; sign-off read the same.
- Leakage recovery: 2,906 LVT and 151 SLVT cells to RVT and 50 SLVT cells to LVT, 99.64%
  RVT, cell leakage 13.1 to 7.7 uW at TT.
- The hand-off views of the recovered database (`make views`) and their figures (`make
  view-figures`); the abstract LEF leaves the keep-out free on M1 to M7 apart from the rail
  edge.
- `runs/signoff.csv`: the 1.06 GHz rows recorded with `signoff run --record` on run 20's
  databases (before: run 10's, within whose 2% bands runs 12 and 19 lay); the 1.2 GHz rows
  are release 1.1's.
- The project's checks, each shown failing on committed bad inputs: floorplan and scan
  rules, constraints and supplies, scan shift through all eight chains, the scan restitch
  guard, the four-state reset simulation, utilization with the Vt mix and TT leakage of
  both databases, clock skew, hold classes and the figures read from the views.
- The 1.2 GHz grade as a variable of one flow (`mk/grade.mk`, `SCD_GRADE=scd_fast`, `make
  signoff-fast`): its constraints (`constraints/scd_fast.sdc`, `func_fast.sdc`, both
  grades' timing in `constraints/timing.sdc`), design file (`designs/scd_fast.json`),
  sign-off configurations and build folder (`build/fast`), its chapter in the
  specification with the path groups of run 12 at 833 ps, and review rows G1 to G7.
- The 1.06 GHz grade is unchanged by the grade's scripts: with them its flow gave the same
  logs as run 12 through global routing and byte-identical DEF after the tree and after
  global routing (`runs/run13_fast_grade.rst`), so release 1.0 stands without a new sign-off.
- CI takes the 1.2 GHz grade through global placement with its chains stitched and
  `signoff run --early`, beside the 1.06 GHz grade.
- `scripts/check_floorplan.tcl` on a routed database: it walks each signal wire's path
  points, passes on run 20's closed database (114 checks, no wire in the keep-out) and
  fails on the new bad-input case `tests/cases/floorplan/wire_in_keepout.tcl` (`653836b`).
- The reset and unused-bit benches share their AXI4-Lite tasks and clocks
  (`tests/common/`); both benches and their bad-input cases print the same lines as before.
- Release 1.2 at 1.06 GHz: run 23, `make signoff` on a clean clone of `0de5e51`, ended
  with status 0 and SIGNOFF PASS on both databases, also under `--release`.
  `runs/signoff.csv` holds the grade's rows recorded on run 20's databases, whose figures
  run 23 repeats.
- The route repeatability: two whole builds from clean clones (runs 20 and 23) gave
  byte-identical placement and tree databases and the same DEF after the detailed route;
  runs 21 and 22 gave the same detailed route at 1.2 GHz.
- The ECO stage's far-load buffering on pins with brackets in their names (`012f9c2`).
- The two mutants that survive the sign-off mutant check (29 of 30 and 19 of 20 caught) are
  proved equivalent at the boundary of their units by `make mutant-proofs`
  (`doc/design_review.rst`, Surviving mutants). `u_mac_array.resolve_slot[3]` stuck at 0
  changes only `dot_slot` while `dot_valid` is low, which the accumulator ignores.
  `u_accumulator.slot_start` stuck at 1 differs only if the first pair after a core reset is
  not its parent's first, which the hash unit and pair queue are proved never to send. No
  testbench case can kill either, and the design is not changed to remove them. The
  sign-off check still lists both, because it does not read these proofs.
- `make clock-skew` now counts the same port registers as sign-off (506 `core_clk`, 101
  `reg_clk`): it used to count the first stage of each reset synchronizer, whose path from
  the reset port `constraints/scd.sdc` times by `set_max_delay -ignore_clock_latency`
  (`7d232f7`).
- The tree means with the spare base: the `reg_clk` root balance on the global routes
  (`6865430`) took run 19's 48.8 ps at SS to -14.6, -2.4 and +4.0 ps at SS, TT and FF in run
  20 (limit 47.2 ps).
- The SRAM clock pins and the clock pin slew: 32.5 ps at TT in run 20 (aim 55 ps, limit
  60; release 1.0: 56.6 ps).
- Review row S10 at the 1.06 GHz grade: run 20's detailed route ended with 0 violations,
  none at the keep-out edge.

Open:
- Release 1.2 at 1.2 GHz: the `VDD` drop of 2.08% (limit 2%) in the row under the
  keep-out's east end (run 24, both databases), the cause of which was not traced, then
  the grade's release run (`make signoff-fast` from a clean checkout of a commit with the
  ECO fix `012f9c2` and a fix of the drop), its `--release` runs, and its two rows of
  `runs/signoff.csv` renewed with `signoff run --record` (run 24 fails `record` on cell
  area against release 1.1's row). Run 24 did not reach its project checks' figures
  (Vt mix and TT leakage of the 1.2 GHz databases) before these records were written.
- `doc/integration.rst` still gives the figures of releases 1.0 and 1.1 (runs 12 and 14);
  release 1.2's are in this README and `runs/`.
- The `u_csr` to drain path is the 1.06 GHz grade's worst (+9.3 ps at sign-off, run 20);
  a register stage beside the drain would relieve it, which the frozen RTL does not allow.
- Small repeated net-tracing code between `flow/scan_reorder.tcl`, `flow/scan_stitch.tcl`,
  `scripts/hold_classes.tcl` and `scripts/check_floorplan.tcl`. It is left in the flow
  scripts, because changing them changes the inputs of the placement stage. The checks'
  own copies (floorplan, spare check, spare map) now share `scripts/check_common.tcl`, with
  unchanged output on run 16's databases and every fault.

Commits after `5f5018f` up to `6a97ac3` change only checks, test cases, `flow/views.tcl`
and documents. `7d232f7` changes the port registers that `make clock-skew` counts; `d8bcdf5` moves the
keep-out search of `flow/views.tcl` and `scripts/view_figures.tcl` into
`scripts/keepout.tcl`, and on run 11's recovered database wrote a byte-identical `scd.lef`
and printed the same figures; `99fc2b7` shares one proc between three fault cases, which
wrote the same faulty netlists as before. From `c628876` on, the flow scripts take the
grade as a variable. For the 1.06 GHz grade they give the same databases as before through
global routing, as shown above, and the views now carry `func.sdc` and `scd.sdc` with the
shared timing written out in them (`scripts/flatten_sdc.py`). Commits after `0d2b047`, the
commit of release 1.1, add the mutant proofs (`mk/formal.mk`, `tests/formal`, in CI) and
change documents and run records up to the work of release 1.2, whose commits change the
flow scripts as described in its section.

CI passed in 15.1 minutes (903 s) on a clean clone of commit `012f9c2` with an empty HOME
and environment (`.ci/run`), with the spare checks of both grades at global placement, the
floorplan check's new wire case and the unused register bit check (`make status-bits`,
review row T3), while run 23's ECO round and run 24's shared the machine (before: 928 s at
`9b806ae`). Later commits change documents and run records.

The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the lock, design, testbench, coverage and mutant checks and the proofs of the two surviving mutants, the flow through global placement with the chains stitched, its constraint, supply and floorplan checks, `signoff run --early` on that database, and the reset, scan shift and target checks with their bad inputs; beside them the 1.2 GHz grade through global placement with its chains stitched and `signoff run --early` on that database; four parallel streams |
| `make signoff` | Synthesis to GDS, the ECO rounds, leakage recovery and the hand-off views of the recovered database, then `signoff run` on `signoff/scd.toml` and `signoff/scd_recovered.toml` side by side and the project's checks (scan shift through every chain, four-state reset simulation, utilization, Vt mix and TT leakage of both databases, clock skew) |
| `make signoff-fast` | The same for the 1.2 GHz grade, in `build/fast`, with `signoff/scd_fast.toml` and `signoff/scd_fast_recovered.toml` |
| `make signoff-checks` | Only the two sign-off runs and the project's checks, on the databases already built |
| `make bench` | The testbench alone under sign-off |
| `make mutant-proofs` | Formal proofs that the two surviving mutants are equivalent, with their fault and cover runs, in `build/formal` (62 s on four threads) |
| `make place`, `make route`, `make final`, `make eco`, `make recover`, `make views` | The flow up to one stage, in `build/flow`; with `SCD_GRADE=scd_fast` the 1.2 GHz grade's, in `build/fast/flow` |
| `make scan-shift`, `make reset-xcheck`, `make status-bits`, `make targets`, `make targets-recovered`, `make clock-skew`, `make hold-classes`, `make view-figures` | One project check; each has a `-faults` target (`check-floorplan-faults`, `clock-skew-faults`, ...) that shows it failing on a bad input |
| `make spare-check`, `make spare-check-faults`, `make spare-map` | The spare cells of the global placement or of `SPARE_ODB`: counts by kind and clock, reach, placement and connections; its three bad inputs; the spare map of the recovered database in the views |
| `make trial-eco` | The trial metal-only change on spare cells (`tests/eco/sticky_status`) and its sign-off |
| `make power-sources` | The bump feed points of `signoff/scd_power.toml` (`signoff/scd_fast_power.toml` for the 1.2 GHz grade) from the placed database |
| `make picture`, `make layout-picture` | The placement and layout pictures of `runs/` |

`.ci/run` runs `make ci` from a clean checkout. Runs and their records are in `runs/`, the
specification and the review table in `doc/`.
