include = "signoff/cpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/cpc/final.def"
gds = "build/cpc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
input_ns = [0.0, 0.4445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in func: held by the tester, budgeted like the west stream
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits 1:0 are ignored: every register and window lane is a 32-bit word (interface manual, AXI4-Lite slave)"
