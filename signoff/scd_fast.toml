# The 1.2 GHz grade's closed macro
include = ["signoff/scd_fast.limits.toml", "signoff/scd_common.toml", "signoff/scd_fast_power.toml"]
design = "designs/scd_fast.json"

# The ECO stage's database is signed off; -D variant=base judges the routed one before it
[vars]
variant = "eco"

[files]
synth = "build/fast/flow/results/asap7/scd/base/1_2_yosys.v"
odb = "build/fast/flow/results/asap7/scd/$variant/6_final.odb"
gds = "build/fast/flow/results/asap7/scd/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
