SIM ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_TESTS ?= workload stalls axi framing enable enable_race core_reset last_pass cfg_reset both_resets
SIM_X_TESTS ?= both_resets workload
SIM_PERIOD_NS ?= 0.889
# the simulator's work folder; the derivative with one weight memory has its
# own, named here rather than in flow/level.mk, which holds no tool's name
SIM_DIR_cpc_w256 = build/tb/poppy_w256
SIM_DIR ?= $(or $(SIM_DIR_$(LEVEL)),build/tb/poppy)
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# the 256x256 weight memory's model only for the level that has it
SIM_MODELS = $(filter-out $(if $(CPC_WEIGHT_MEMORY),,tb/models/fakeram7_256x256.sv),$(wildcard tb/models/*.sv))
SIM_FILES = $(SIM_MODELS) $(SIM_RTL) tb/cpc_tb.sv

# $(call sim_runs,TESTS,OPTIONS,SUFFIX): one run a test, passed when it exits 0 and ends on BENCH PASS
define sim_runs
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@failed=0; \
	for test in $(1); do \
	  log=$(SIM_DIR)/$$test$(3).log; \
	  if $(SIM) sim -f $(SIM_DIR)/files.f --top cpc_tb --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) $(2) \
	       +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 \
	     && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$test$(3): pass"; \
	  else \
	    echo "$$test$(3): FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: sim-poppy sim-poppy-x xcheck

# every run starts the design from random flop and memory values
sim-poppy:
	$(call sim_runs,$(SIM_TESTS),--two-state=random:$(SIM_SEED) --two-state-module cpc,)

# the same runs in four states from unknown flops
sim-poppy-x:
	$(call sim_runs,$(SIM_X_TESTS),,-x)

XCHECK_DIR ?= build/xcheck
XCHECK_SECONDS ?= 900
XCHECK_FILES = $(SIM_MODELS) $(SIM_RTL) tb/cpc_xcheck_tb.sv

# one CTU in four states from unknown flops and memories after both resets at
# their minimum length, judged on the bench's own verdict line
xcheck:
	@command -v $(SIM) > /dev/null || { echo "xcheck: FAIL, $(SIM) is not installed"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@log=$(XCHECK_DIR)/xcheck.log; status=0; \
	timeout $(XCHECK_SECONDS) $(SIM) sim -f $(XCHECK_DIR)/files.f --top cpc_xcheck_tb --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) > $$log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "xcheck: FAIL, no end within $(XCHECK_SECONDS) s, see $$log"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "xcheck: FAIL, $(SIM) exited with $$status, see $$log"; exit 1; fi; \
	if [ -z "$$verdict" ]; then echo "xcheck: FAIL, no verdict in $$log"; exit 1; fi; \
	grep -E '^(fault|XCHECK|records)' $$log; \
	if grep -q '^XCHECK FAIL' $$log || [ "$$verdict" != "XCHECK PASS" ]; then exit 1; fi

WEIGHT_MAP ?= rtl/w256/cpc_weight_map.sv

.PHONY: weight-map-check

# all 512 image words through the map of the 256x256 weight memory, passed
# only when the run ends on the bench's pass line
weight-map-check:
	@command -v $(SIM) > /dev/null || { echo "weight-map-check: FAIL, $(SIM) is not installed"; exit 1; }
	mkdir -p $(SIM_DIR)
	@log=$(SIM_DIR)/weight_map.log; status=0; \
	$(SIM) sim $(WEIGHT_MAP) tb/weight_map_tb.sv --top weight_map_tb --timescale 1ns/1ps \
	  --threads 1 --build-threads $(SIM_THREADS) --seed $(SIM_SEED) > $$log 2>&1 || status=$$?; \
	grep -E 'share row|maps to row|WEIGHT MAP' $$log; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ]; then echo "weight-map-check: FAIL, $(SIM) exited with $$status, see $$log"; exit 1; fi; \
	case "$$last" in "WEIGHT MAP PASS: "*) ;; *) echo "weight-map-check: FAIL, the last line of $$log is not the pass line"; exit 1;; esac
