SIM ?= poppy
LAYOUT_DIR ?= build/cpc
SCAN_DIR ?= build/owncheck/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_MAP ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 900
SCAN_MODELS = tb/scan/fakeram_256x128.sv tb/scan/fakeram_256x64.sv $(if $(CPC_WEIGHT_MEMORY),tb/scan/fakeram7_256x256.sv)
SCAN_FILES = $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan/scan_tb.sv

.PHONY: scan-sim

# Shift runs four-state from unknown flip-flops, with the cells' timing
# blocks off, and passes only on the testbench's own closing line.
scan-sim: $(SCAN_NETLIST) $(SCAN_MAP)
	mkdir -p $(SCAN_DIR)
	python3 tb/scan/cell_models.py --kit $(SCAN_CELLS) --out $(SCAN_DIR)/cells.v
	python3 tb/scan/chain_table.py --map $(SCAN_MAP) --table $(SCAN_DIR)/flops.txt --probes $(SCAN_DIR)/chain_probes.svh
	printf '%s\n' $(SCAN_FILES) > $(SCAN_DIR)/files.f
	timeout $(SCAN_TIMEOUT) $(SIM) sim -f $(SCAN_DIR)/files.f --top scan_tb --timescale 1ns/1ps -nospecify -I $(SCAN_DIR) \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
	  +table=$(SCAN_DIR)/flops.txt +seed=$(SCAN_SEED) > $(SCAN_DIR)/scan.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/scan.log; echo "scan-sim: FAIL, see $(SCAN_DIR)/scan.log"; exit 1; }
	grep -E '^(scan shift:|FIGURE )' $(SCAN_DIR)/scan.log
	@[ "$$(grep -v '^[[:space:]]*$$' $(SCAN_DIR)/scan.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "scan-sim: FAIL, the run did not end on BENCH PASS"; exit 1; }
	@echo "scan-sim: pass"

CAPTURE_DIR ?= $(subst /scan,/capture,$(SCAN_DIR))
CAPTURE_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
CAPTURE_RANDOM ?= 20
CAPTURE_SEED ?= 1
# The 256x256 model is left out unless the level sets its weight memory, so
# that the released levels' file list stays as it was.
CAPTURE_RTL_MODELS = $(filter-out $(if $(CPC_WEIGHT_MEMORY),,tb/models/fakeram7_256x256.sv),$(wildcard tb/models/*.sv))

# $(call capture_sims,NETLIST,FOLDER): load, capture and unload every chain of
# the netlist, then the same capture on the RTL from the same state
define capture_sims
	rm -rf $(2)/macros
	rm -f $(addprefix $(2)/,unload.txt read_data.txt after.txt differences.tsv compare.log)
	mkdir -p $(2)/macros
	python3 tb/scan/cell_models.py --kit $(SCAN_CELLS) --out $(2)/cells.v
	python3 tb/scan/capture_join.py --map $(SCAN_MAP) --registers $(CAPTURE_REGISTERS) --rtl $(SIM_RTL) \
	  --table $(2)/flops.tsv --include $(2)/capture_registers.svh
	python3 tb/scan/capture_patterns.py --table $(2)/flops.tsv --random $(CAPTURE_RANDOM) --seed $(CAPTURE_SEED) --out $(2)$(if $(CPC_WEIGHT_MEMORY), --weight-memory $(CPC_WEIGHT_MEMORY))
	printf '%s\n' $(2)/cells.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(if $(CPC_WEIGHT_MEMORY),tb/models/fakeram7_256x256.sv) $(1) tb/scan/capture_tb.sv > $(2)/netlist.f
	printf '%s\n' $(CAPTURE_RTL_MODELS) $(SIM_RTL) tb/scan/capture_rtl_tb.sv > $(2)/rtl.f
	timeout $(SCAN_TIMEOUT) $(SIM) sim -f $(2)/netlist.f --top capture_tb --timescale 1ns/1ps -nospecify -I $(2) -I tb/scan \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(CAPTURE_SEED) +folder=$(2) > $(2)/netlist.log 2>&1 \
	  && [ "$$(grep -v '^[[:space:]]*$$' $(2)/netlist.log | grep -v 'warning' | tail -n 1)" = "BENCH PASS" ] \
	  || { tail -n 20 $(2)/netlist.log; echo "scan-capture: FAIL, the netlist simulation did not end on BENCH PASS, see $(2)/netlist.log"; exit 1; }
	timeout $(SCAN_TIMEOUT) $(SIM) sim -f $(2)/rtl.f --top capture_rtl_tb --timescale 1ns/1ps -I $(2) -I tb/scan \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(CAPTURE_SEED) +folder=$(2) > $(2)/rtl.log 2>&1 \
	  && [ "$$(grep -v '^[[:space:]]*$$' $(2)/rtl.log | grep -v 'warning' | tail -n 1)" = "BENCH PASS" ] \
	  || { tail -n 20 $(2)/rtl.log; echo "scan-capture: FAIL, the RTL simulation did not end on BENCH PASS, see $(2)/rtl.log"; exit 1; }
	grep -hE '^scan capture (netlist|RTL):' $(2)/netlist.log $(2)/rtl.log
endef

capture_compare = python3 tb/scan/capture_compare.py --table $(1)/flops.tsv --patterns $(1)/patterns.tsv \
  --values $(1)/values.mem --unload $(1)/unload.txt --after $(1)/after.txt --report $(1)/differences.tsv

# $(call capture_fault,NAME,EDIT,REGISTER): the capture on a copy of the netlist
# with one planted fault must fail, with a difference at the register named
define capture_fault
	mkdir -p $(CAPTURE_DIR)/$(1)
	cp $(SCAN_NETLIST) $(CAPTURE_DIR)/$(1)/final.v
	$(2) --netlist $(CAPTURE_DIR)/$(1)/final.v
	$(call capture_sims,$(CAPTURE_DIR)/$(1)/final.v,$(CAPTURE_DIR)/$(1))
	@if $(call capture_compare,$(CAPTURE_DIR)/$(1)) > $(CAPTURE_DIR)/$(1)/compare.log; then \
	  echo "scan-capture-faults: FAIL, the capture passed with $(1)"; exit 1; fi
	@grep -E '^scan capture: (mode|FAIL)' $(CAPTURE_DIR)/$(1)/compare.log
	@awk -F'\t' '$$10 == "difference" && $$6 ~ /$(3)/ { found = 1 } END { exit !found }' $(CAPTURE_DIR)/$(1)/differences.tsv \
	  || { echo "scan-capture-faults: FAIL, $(1) shows no difference at $(3)"; exit 1; }
	@echo "scan-capture-faults: $(1) caught"
endef

.PHONY: scan-capture scan-capture-faults scan-capture-placed

# Capture runs at zero delay through the routed clock tree. Poppy lands the
# kit's flip-flop outputs after the clock network has settled, so a flip-flop
# deep in the tree still samples old data (Icarus races on a 60-buffer skew
# that Poppy passes).
scan-capture: $(SCAN_NETLIST) $(SCAN_MAP) $(CAPTURE_REGISTERS)
	$(call capture_sims,$(SCAN_NETLIST),$(CAPTURE_DIR))
	$(call capture_compare,$(CAPTURE_DIR)) | tee $(CAPTURE_DIR)/compare.log
	@[ "$$(tail -n 1 $(CAPTURE_DIR)/compare.log)" = "scan capture: PASS" ] || exit 1

scan-capture-faults: $(SCAN_NETLIST) $(SCAN_MAP) $(CAPTURE_REGISTERS)
	$(call capture_fault,tied_data,python3 tests/faults/tie_flop_data.py,^u_window\/ctu_read_q\[2\]$$)
	$(call capture_fault,gate_enable_on,python3 tests/faults/gate_enable_on.py,^u_ctu_ram\/(address_q|write_data_q))

# CI's capture on the placed netlist: the chains are stitched there, the clock
# tree and its gate copies are not built yet
scan-capture-placed: $(LAYOUT_DIR)/9_detail_place.v
	$(MAKE) scan-capture SCAN_NETLIST=$(LAYOUT_DIR)/9_detail_place.v CAPTURE_DIR=$(CAPTURE_DIR)_placed
