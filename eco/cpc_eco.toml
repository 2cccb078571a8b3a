include = "signoff/cpc.limits.toml"
design = "build/eco/design.json"

# Release 1.2: the base layout with CTRL.HALT_ON_ERROR and revision 0x02
# made by rewiring spare cells. Equivalence is against the patched RTL
# synthesised afresh, and the bench, gate simulation, coverage and mutants
# run on the patched copy of the sources.
[files]
synth = "build/eco/synth/synth.v"
def = "build/change/final.def"
gds = "build/change/final.gds"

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

# power on the bench's workload at TT, macros at their stated figures
[[goal]]
figure = "power_mw"
max = 40.0

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits 1:0 are ignored: every register and window lane is a 32-bit word (interface manual, AXI4-Lite slave)"

# a metal-only change: the base layers, the ports and pins, the outline and
# the clock tree as the base has them, and no wire or via on M5 and above
[frozen]
start = "build/cpc/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the change rewires spare cells on M1 to M4 and their vias, so the masks of M5 and above are the base's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# own checks of the change, each on damaged design data
[[fault]]
name = "change_net_outside_list"
build = "python3 tests/faults/change_other_net.py --def build/change/change.def --nets build/change/nets.txt"
command = "make -o build/change/change.def -o build/cpc/final.def change-nets-check"
says = "nets changed outside the list"
needs = ["build/change/change.def", "build/change/nets.txt", "build/cpc/final.def"]
release = true

# the change's function
[[fault]]
patch = "tests/faults/halt_ignored.patch"
fails = "bench:run/test=halt,seed=10"
