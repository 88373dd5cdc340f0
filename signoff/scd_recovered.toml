# The 1.06 GHz grade after leakage recovery
include = ["signoff/scd_recovered.limits.toml", "signoff/scd_common.toml", "signoff/scd_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/scd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/scd/recover/6_final.odb"
gds = "build/flow/results/asap7/scd/recover/6_final.gds"

# The recovery only swaps masters to another Vt of the same footprint, so everything but the
# cells' Vt layers stays as in the closed database
[frozen]
start = "build/flow/results/asap7/scd/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the leakage recovery swaps cells between the RVT, LVT and SLVT masters of one footprint on the routed database, with no new placement or routing"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
