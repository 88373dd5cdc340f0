# Concarneau-SCD after leakage recovery: the same limits as the closed macro
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7; M8 and M9 carry supply only

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["vox_*", "wgt_*", "feat_*", "coord_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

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
figure = "die_area_um2"            # 3:2 outline at 52% starting utilization, fixed at RTL freeze: 229.028 x 154.019 um
min = 35200
max = 35350
