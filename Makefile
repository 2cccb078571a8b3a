SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/layout.mk
include flow/latency.mk
include flow/change.mk

PLACED_DEF = $(LAYOUT_DIR)/9_detail_place.def
SIGNOFF_CORES ?= 8

.PHONY: insertion-check spare-check synth floorplan place route early check model-test bench ci signoff own-checks slvt-check utilization-check views picture clean paths power-report release

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/4_taps.odb

place: $(LAYOUT_DIR)/9_detail_place.odb

route: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

early: $(LAYOUT_DIR)/9_detail_place.odb
	rm -rf build/signoff/early
	signoff run signoff/cpc.toml --early $(PLACED_DEF) --out build/signoff/early

check: layout-check slice-check utilization-check unit-check spare-check

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	rm -rf build/signoff/function
	signoff run signoff/cpc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# the test command: model, bench, flow through placement, its checks and the
# equivalence proof
ci: model-test bench xcheck place check early equivalence

slvt-check: $(LAYOUT_DIR)/final.def flow/slvt_share.py
	$(LAYOUT_PYTHON) flow/slvt_share.py --def $(LAYOUT_DIR)/final.def

utilization-check: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/7_spares.odb flow/utilization.py
	$(LAYOUT_PYTHON) flow/utilization.py --def $(LAYOUT_DIR)/5_scan_swap.def --spares $(LAYOUT_DIR)/7_spares.def

# spare modules: contents, ties, chains, share and reach
spare-check: $(LAYOUT_DIR)/9_detail_place.odb flow/spare_report.py
	$(LAYOUT_PYTHON) flow/spare_report.py --def $(LAYOUT_DIR)/9_detail_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv \
	  --tsv $(LAYOUT_DIR)/spares.tsv

# the checks that sign-off leaves to the project
own-checks: xcheck scan-sim routed-check slvt-check utilization-check unit-check latency-check

signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds picture own-checks
	signoff run signoff/cpc.toml -j $(SIGNOFF_CORES)

# the base's clock insertion delay against release 1.1's published figures,
# from the views read-back
insertion-check: flow/clock_insertion_check.py
	python3 flow/clock_insertion_check.py --work $(LAYOUT_DIR)/views_check --release 1.1

# worst paths of the last sign-off by kind, setup at SS and hold at FF in func,
# and the port registers' clock offsets and the clock skew against earlier
# releases
# The offsets and the skew are held to release 1.1's, then to release 1.0's.
PATHS_TIMING ?= build/signoff/cpc/timing/func
PATHS_REPORT ?= $(dir $(patsubst %/,%,$(dir $(PATHS_TIMING))))report.json

paths:
	python3 flow/path_kinds.py --timing $(PATHS_TIMING)
	python3 flow/port_offsets.py --timing $(PATHS_TIMING) --baseline runs/port-offsets-1.1.tsv
	python3 flow/skew_check.py --report $(PATHS_REPORT) --max-ps 29.9 --release 1.1
	python3 flow/port_offsets.py --timing $(PATHS_TIMING) --baseline runs/port-offsets-1.0.tsv
	python3 flow/skew_check.py --report $(PATHS_REPORT) --max-ps 20.8 --release 1.0

# power of the last sign-off by group, unit and clock gate
POWER_TABLE ?= build/signoff/cpc/power/instances.tsv
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_TSV ?= build/power.tsv

power-report:
	rm -f $(POWER_TSV)
	python3 flow/power_report.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --tsv $(POWER_TSV)

# the whole flow from a clean checkout and an empty build folder: the layout,
# its own checks and its sign-off under the release bars. A release compares its
# figures with runs/signoff.csv, which sign-off runs of their own with
# --record write beforehand. A failing own check does not stop the run: every
# check runs, sign-off judges the layout, and the run fails at the end if
# anything failed.
release:
	@test -z "$$(git status --porcelain)" || { echo "release: the checkout has changes"; git status --short; exit 1; }
	$(MAKE) clean
	$(MAKE) route views picture
	status=0; \
	$(MAKE) -k views-check insertion-check check own-checks || { status=1; echo "release: own checks of the base failed"; }; \
	signoff run signoff/cpc.toml --release -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

views: $(VIEWS)
	@test -n "$(VIEWS)" || { echo "no hand-off views are defined"; exit 1; }

picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/placement.png

clean:
	rm -rf build/*
