include = ["signoff/scd_recovered.limits.toml", "signoff/scd_power.toml"]
design = "design.json"
patience = 4
related_clocks = [["core_clk", "reg_clk"]]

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

# constant and unread ports that the interface defines
[[allow]]
what = "constant_output"
names = ["coord_data[11]", "coord_data[23]", "coord_data[31]"]
reason = "the parent coordinate is 11 bits in x and y and 7 bits in z, and the interface gives these bits as zero"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block answers only OKAY (00) or SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# clocks and resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on assertion and release by two flops of its own clock"

[power]
mode = "func"
workload = "test=workload"
