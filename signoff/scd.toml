include = ["signoff/scd.limits.toml", "signoff/scd_power.toml"]
design = "design.json"
patience = 4
related_clocks = [["core_clk", "reg_clk"]]

# The ECO stage's database is signed off; -D variant=base judges the routed one before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/scd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/scd/$variant/6_final.odb"
gds = "build/flow/results/asap7/scd/$variant/6_final.gds"

# kit macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement"

# clocks and resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on assertion and release by two flops of its own clock"

[power]
mode = "func"
workload = "test=workload"

