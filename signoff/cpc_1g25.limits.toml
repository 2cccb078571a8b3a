# Montserrat-CPC, the CTU partition classifier, 1.25 GHz speed grade: the partition hand-off sheet's limits at a clock of 800 ps
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the hand-off sheet's estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static IR drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
# per macro, for IR analysis: the hand-off sheet's 4 mW and 2.5 mW at 1.125 GHz, scaled with the clock to 1.25 GHz
macro_mw = { fakeram_256x128 = 4.45, fakeram_256x64 = 2.78 }

# core clock and the divided configuration clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# CTU stream, west edge: 45% of the period
[[timing.port]]
name = "ctu_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk, north edge: 50% of its period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# split output to mode decision, east edge: 65% of the period
[[timing.port]]
name = "split_out_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: a CTU in the cycles that 4K60 allows at 1.125 GHz, and 108,000 column-cycles a CTU
[[goal]]
figure = "bench_ctu_cycles"
max = 36760

[[goal]]
figure = "ctu_column_cycles"
value = "bench_ctu_cycles * bench_mac_columns"
max = 108000

# outline: the 1.125 GHz grade's, 206.172 x 137.430 um, so that the SoC's floorplan is unchanged
[[goal]]
figure = "die_area_um2"
min = 28330
max = 28340

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
