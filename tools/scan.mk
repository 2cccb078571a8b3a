SIM ?= poppy
LAYOUT_DIR ?= build/cpc
SCAN_DIR ?= build/owncheck/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_MAP ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 900
SCAN_FILES = $(SCAN_DIR)/cells.v tb/scan/fakeram_256x128.sv tb/scan/fakeram_256x64.sv $(SCAN_NETLIST) tb/scan/scan_tb.sv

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
