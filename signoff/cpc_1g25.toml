include = "signoff/cpc_1g25.limits.toml"
design = "design_1g25.json"

[files]
synth = "build/synth/synth.v"
def = "build/cpc/final.def"
gds = "build/cpc/final.gds"

# the 1.25 GHz grade, on the same routed database as signoff/cpc.toml
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CPC_GRADE = "cpc_1g25" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# resets: half of their own clock's period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in func: held by the tester, budgeted like the west stream
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# shift: every port at half of the 5 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# power on the bench's workload at TT at 1.25 GHz, macros at their stated
# figures: release 1.1's energy per cycle at the faster clock
[[goal]]
figure = "power_mw"
max = 44.5

# hold margin at FF in both modes, for flat timing at the top (specification, Hold margin)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits 1:0 are ignored: every register and window lane is a 32-bit word (interface manual, AXI4-Lite slave)"

# The layout's own checks judge the one database that both grades share, and
# their planted faults are in signoff/cpc.toml. The function's fault below
# runs at this grade's clock.
[[fault]]
patch = "tests/faults/halt_ignored.patch"
fails = "bench:run/test=halt,seed=10"
