# Montserrat-CPC derivative with one 256x256 weight memory: limits from the partition hand-off sheet, in the compact outline
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the hand-off sheet's estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static IR drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_256x256 = 7.0 }   # per macro; the 256x256 is 1.0 mW plus 1.5 mW per 64 bits of word, from the sheet's two figures

# core clock and the divided configuration clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# CTU stream, west edge: 400 ps (45%)
[[timing.port]]
name = "ctu_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk, north edge: 890 ps (50% of its period)
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# split output to mode decision, east edge: 580 ps (65%)
[[timing.port]]
name = "split_out_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: 4K60 allows 36,760 cycles a CTU; the array is held to 108,000 column-cycles a CTU
[[goal]]
figure = "bench_ctu_cycles"
max = 36760

[[goal]]
figure = "ctu_column_cycles"
value = "bench_ctu_cycles * bench_mac_columns"
max = 108000

# outline of the derivative: a 3:2 die at 54% starting utilization of its own netlist, at most 27,000 um2
[[goal]]
figure = "die_area_um2"
max = 27000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
