# Both speed grades, closed and recovered: what the design and its flow give every configuration
patience = 4
related_clocks = [["core_clk", "reg_clk"]]

# kit macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.stage", "u_reg_reset.stage"]
modes = ["shift"]
reason = "scan_en is free in the shift mode, so with it low for a capture each reset pin reaches its synchronizer's first stage as in functional operation; the same two flops synchronize it"

[power]
mode = "func"
workload = "test=workload"

