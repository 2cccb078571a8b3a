include = "signoff/cpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/cpc/final.def"
gds = "build/cpc/final.gds"

# the hand-off sheet's 1.125 GHz grade (constraints, speed grade)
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

# own checks, each on damaged design data
[[fault]]
name = "reset_leaves_x"
patch = "tests/faults/xcheck_skid_unreset.patch"
command = "make xcheck"
says = "split_out_valid unknown"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py --netlist build/cpc/final.v --map build/cpc/scan_chains.tsv"
command = "make -o build/cpc/final.v scan-sim"
says = "bits wrong at scan_out"
needs = ["build/cpc/final.v"]
release = true

[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_register.py --def build/cpc/9_detail_place.def --plan build/cpc/slices.tsv"
command = "make -o build/cpc/9_detail_place.odb slice-check"
says = "registers off their slots"
needs = ["build/cpc/9_detail_place.def"]
release = true

[[fault]]
name = "routed_register_moved"
build = "python3 tests/faults/move_register.py --def build/cpc/final.def --plan build/cpc/slices.tsv"
command = "make -o build/cpc/final.def routed-check"
says = "registers off their slots"
needs = ["build/cpc/final.def"]
release = true

[[fault]]
name = "read_stage_added"
build = "python3 tests/faults/extra_read_stage.py --def build/cpc/final.def"
command = "make -o build/cpc/final.def latency-check"
says = "5 register stages from the address register"
needs = ["build/cpc/final.def"]
release = true

[[fault]]
name = "cells_swapped_to_slvt"
build = "python3 tests/faults/swap_to_slvt.py --def build/cpc/final.def --share 30"
command = "make -o build/cpc/final.def slvt-check"
says = "is over 25%"
needs = ["build/cpc/final.def"]
release = true

[[fault]]
name = "die_edge_moved"
build = "python3 tests/faults/move_die_edge.py --def build/cpc/5_scan_swap.def --east-um 3 --north-um 2"
command = "make -o build/cpc/5_scan_swap.odb -o build/cpc/7_spares.odb utilization-check"
says = "fixed at 206.172 x 137.430 um"
needs = ["build/cpc/5_scan_swap.def", "build/cpc/7_spares.def"]
release = true

[[fault]]
name = "floorplan_die_grown"
build = "python3 tests/faults/move_die_edge.py --def build/cpc/1_floorplan.def --east-um 3 --north-um 2"
command = "make -o build/cpc/9_detail_place.odb layout-check"
says = "fixed at 206.172 x 137.430 um"
needs = ["build/cpc/1_floorplan.def", "build/cpc/9_detail_place.def"]
release = true

[[fault]]
name = "macro_mirrored"
build = "python3 tests/faults/flip_macro.py --def build/cpc/9_detail_place.def --macro u_weight_ram1"
command = "make -o build/cpc/9_detail_place.odb layout-check"
says = "u_weight_ram1 is MY, planned R0"
needs = ["build/cpc/1_floorplan.def", "build/cpc/9_detail_place.def"]
release = true

[[fault]]
name = "strip_rows_narrowed"
build = "python3 tests/faults/narrow_strip_rows.py --def build/cpc/9_detail_place.def"
command = "make -o build/cpc/9_detail_place.odb layout-check"
says = "row segments under 16.0 um"
needs = ["build/cpc/1_floorplan.def", "build/cpc/9_detail_place.def"]
release = true

[[fault]]
name = "gate_test_enable_off"
build = "python3 tests/faults/gate_test_enable_off.py --def build/cpc/9_detail_place.def"
command = "make -o build/cpc/9_detail_place.odb layout-check"
says = "not on scan_en"
needs = ["build/cpc/1_floorplan.def", "build/cpc/9_detail_place.def"]
release = true

[[fault]]
name = "spare_input_open"
build = "python3 tests/faults/spare_input_open.py --def build/cpc/9_detail_place.def"
command = "make -o build/cpc/9_detail_place.odb spare-check"
says = "is not tied in its module"
needs = ["build/cpc/9_detail_place.def", "build/cpc/scan_chains.tsv"]
release = true

[[fault]]
name = "head_cells_out_of_region"
build = "python3 tests/faults/move_unit_cells.py --def build/cpc/9_detail_place.def --prefix u_head. --share 30"
command = "make -o build/cpc/9_detail_place.odb unit-check"
says = "under 80%"
needs = ["build/cpc/9_detail_place.def"]
release = true

# design review cases
[[fault]]
patch = "tests/faults/sram_gate_same_edge.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/column_gate_no_drain.patch"
fails = "bench:run/test=last_pass,seed=9"

[[fault]]
patch = "tests/faults/weight_merge_strobes.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/weight_merge_no_read.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/window_grant_with_enable.patch"
fails = "bench:run/test=enable_race,seed=8"

[[fault]]
patch = "tests/faults/window_start_during_access.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/window_core_reset_hang.patch"
fails = "bench:run/test=core_reset,seed=5"

[[fault]]
patch = "tests/faults/window_wait_for_grant.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/window_grant_with_ctu.patch"
fails = "bench:run/test=axi,seed=2"

[[fault]]
patch = "tests/faults/halt_ignored.patch"
fails = "bench:run/test=halt,seed=10"

[[fault]]
patch = "tests/faults/five_logit_sums.patch"
fails = "bench:run/test=workload"
