# Concarneau-SCD, 1.2 GHz speed grade of the flat ASAP7 macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7; M8 and M9 carry supply only

[power]
macro_mw.fakeram_256x128 = 3.97    # 3.5 mW at 1.06 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_128x64 = 1.70    # 1.5 mW at 1.06 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# stream budgets keep their share of the core period: 45.1% in, 40.3% out
[[timing.port]]
name = ["vox_*", "wgt_*", "feat_*", "coord_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.336]

# the register fabric's delay is wire, so it does not shrink with the clock
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pair_cycles"       # sustained cycles per pair within a tile
max = 8.0

[[goal]]
figure = "macro_area_um2"          # six 256x128 and four 128x64 SRAMs
min = 9870

[[goal]]
figure = "die_area_um2"            # the 1.06 GHz grade's outline, 229.028 x 154.019 um, so both grades drop into one slot
min = 35200
max = 35350
