# The 1.06 GHz grade's closed macro
include = ["signoff/scd.limits.toml", "signoff/scd_common.toml", "signoff/scd_power.toml"]
design = "design.json"

# The ECO stage's database is signed off; -D variant=base judges the routed one before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/scd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/scd/$variant/6_final.odb"
gds = "build/flow/results/asap7/scd/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
