# Trial metal-only change on the 1.06 GHz grade's closed macro: a sticky write error bit in STATUS
include = ["signoff/scd.limits.toml", "signoff/scd_common.toml", "signoff/scd_power.toml"]
design = "tests/eco/sticky_status/design.json"

[files]
synth = "build/trial/flow/results/asap7/scd/base/1_2_yosys.v"
odb = "build/trial/flow/results/asap7/scd/sticky_status/6_final.odb"
gds = "build/trial/flow/results/asap7/scd/sticky_status/6_final.gds"

# keep: the change rewires spare cells that the base layers already carry, so no cell, port, pin
# or clock tree sink may differ from the closed database
# layers: the change routes signals on M1 to M7 only, so the M8 and M9 mesh and its vias stay
[frozen]
start = "build/flow/results/asap7/scd/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change connects one spare flop and four spare gates of one cluster on the closed database and routes the changed nets on M1 to M7 with every cell held; the base layers, the pins, the outline, the clock tree and the top two metals with their vias must stay as they are"

# The top-level testbench reads no STATUS bit that it does not expect, so the new bit has a
# bench of its own
[[extra_bench]]
top = "sticky_status_tb"
files = ["tests/eco/sticky_status/sticky_status_tb.sv"]
plusargs = ["+test=sticky_status"]
timescale = "1ns/1ps"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
