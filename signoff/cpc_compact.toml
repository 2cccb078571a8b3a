include = "signoff/cpc_compact.limits.toml"
design = "design.json"

[files]
synth = "build/synth_compact/synth.v"
def = "build/cpc_compact/final.def"
gds = "build/cpc_compact/final.gds"

# the compact derivative, a 1.125 GHz part, synthesized and laid out at that grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CPC_GRADE = "cpc" }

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

# own checks of the derivative's layout, each on its damaged design data. The
# function's faults (the reset check and the bench) judge the RTL, which both
# layouts share, and stay in signoff/cpc.toml.
# The cut falls at position 134 of chain 7 rather than at the script's
# default of 300, a position that every chain of the compact netlists has:
# run 37's netlist held only 268 flip-flops on chain 7, and the netlist of
# the RTL that mends the STATUS sample holds 523 there and 268 on chain 9.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py --netlist build/cpc_compact/final.v --map build/cpc_compact/scan_chains.tsv --position 134"
command = "make LEVEL=cpc_compact -o build/cpc_compact/final.v scan-sim"
says = "bits wrong at scan_out"
needs = ["build/cpc_compact/final.v"]
release = true

[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_register.py --def build/cpc_compact/9_detail_place.def --plan build/cpc_compact/slices.tsv"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb slice-check"
says = "registers off their slots"
needs = ["build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "routed_register_moved"
build = "python3 tests/faults/move_register.py --def build/cpc_compact/final.def --plan build/cpc_compact/slices.tsv"
command = "make LEVEL=cpc_compact -o build/cpc_compact/final.def routed-check"
says = "registers off their slots"
needs = ["build/cpc_compact/final.def"]
release = true

[[fault]]
name = "read_stage_added"
build = "python3 tests/faults/extra_read_stage.py --def build/cpc_compact/final.def"
command = "make LEVEL=cpc_compact -o build/cpc_compact/final.def latency-check"
says = "5 register stages from the address register"
needs = ["build/cpc_compact/final.def"]
release = true

[[fault]]
name = "cells_swapped_to_slvt"
build = "python3 tests/faults/swap_to_slvt.py --def build/cpc_compact/final.def --share 30"
command = "make LEVEL=cpc_compact -o build/cpc_compact/final.def slvt-check"
says = "is over 25%"
needs = ["build/cpc_compact/final.def"]
release = true

[[fault]]
name = "die_edge_moved"
build = "python3 tests/faults/move_die_edge.py --def build/cpc_compact/5_scan_swap.def --east-um 3 --north-um 2"
command = "make LEVEL=cpc_compact -o build/cpc_compact/5_scan_swap.odb -o build/cpc_compact/7_spares.odb utilization-check"
says = "fixed at 200.880 x 133.920 um"
needs = ["build/cpc_compact/5_scan_swap.def", "build/cpc_compact/7_spares.def"]
release = true

[[fault]]
name = "floorplan_die_grown"
build = "python3 tests/faults/move_die_edge.py --def build/cpc_compact/1_floorplan.def --east-um 3 --north-um 2"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb layout-check"
says = "fixed at 200.880 x 133.920 um"
needs = ["build/cpc_compact/1_floorplan.def", "build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "macro_mirrored"
build = "python3 tests/faults/flip_macro.py --def build/cpc_compact/9_detail_place.def --macro u_weight_ram1"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb layout-check"
says = "u_weight_ram1 is MY, planned R0"
needs = ["build/cpc_compact/1_floorplan.def", "build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "strip_rows_narrowed"
build = "python3 tests/faults/narrow_strip_rows.py --def build/cpc_compact/9_detail_place.def"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb layout-check"
says = "row segments under 16.0 um"
needs = ["build/cpc_compact/1_floorplan.def", "build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "gate_test_enable_off"
build = "python3 tests/faults/gate_test_enable_off.py --def build/cpc_compact/9_detail_place.def"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb layout-check"
says = "not on scan_en"
needs = ["build/cpc_compact/1_floorplan.def", "build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "spare_input_open"
build = "python3 tests/faults/spare_input_open.py --def build/cpc_compact/9_detail_place.def"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb spare-check"
says = "is not tied in its module"
needs = ["build/cpc_compact/9_detail_place.def", "build/cpc_compact/scan_chains.tsv"]
release = true

[[fault]]
name = "head_cells_out_of_region"
build = "python3 tests/faults/move_unit_cells.py --def build/cpc_compact/9_detail_place.def --prefix u_head. --share 30"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb unit-check"
says = "under 80%"
needs = ["build/cpc_compact/9_detail_place.def"]
release = true

[[fault]]
name = "pins_out_of_order"
build = "python3 tests/faults/swap_pins.py --def build/cpc_compact/9_detail_place.def --pins ctu_in_valid ctu_in_data[0]"
command = "make LEVEL=cpc_compact -o build/cpc_compact/9_detail_place.odb pin-check"
says = "the table has ctu_in_data[0] there"
needs = ["build/cpc_compact/9_detail_place.def"]
release = true
