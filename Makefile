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

.PHONY: bench-1g25 grade-design-check early-1g25 publish-clocks insertion-check spare-check synth floorplan place route early check model-test bench ci signoff own-checks slvt-check utilization-check views picture clean paths power-report release

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/4_taps.odb

place: $(LAYOUT_DIR)/9_detail_place.odb

route: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

early: $(LAYOUT_DIR)/9_detail_place.odb
	rm -rf build/signoff/early
	signoff run signoff/cpc.toml --early $(PLACED_DEF) --out build/signoff/early

early-1g25: $(LAYOUT_DIR)/9_detail_place.odb
	rm -rf build/signoff/early_1g25
	signoff run signoff/cpc_1g25.toml --early $(PLACED_DEF) --out build/signoff/early_1g25

check: layout-check slice-check utilization-check unit-check spare-check

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	rm -rf build/signoff/function
	signoff run signoff/cpc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# the bench at the 1.25 GHz grade's clock
bench-1g25:
	rm -rf build/signoff/function_1g25
	signoff run signoff/cpc_1g25.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_1g25

# the 1.25 GHz grade's design file against its generator
grade-design-check: flow/grade_design.py design.json
	python3 flow/grade_design.py --check

# the test command: model, bench at both grades, flow through placement, its
# checks, both grades' constraints and the equivalence proof
ci: model-test grade-design-check bench bench-1g25 xcheck place check early early-1g25 equivalence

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
	signoff run signoff/cpc_1g25.toml -j $(SIGNOFF_CORES)

# the clock insertion delay from the views read-back against the figures
# published from release 1.3's record run
insertion-check: flow/clock_insertion_check.py $(CLOCK_INSERTION)
	python3 flow/clock_insertion_check.py --work $(LAYOUT_DIR)/views_check --published $(CLOCK_INSERTION)

# worst paths of the last sign-off of each grade by kind, setup at SS and hold
# at FF in func, the port registers' clock offsets against release 1.3's
# record run, and the clock skew and port registers' skew against release
# 1.2's figures, which are release 1.3's clock targets
PATHS_SIGNOFF ?= build/signoff
PORT_OFFSETS ?= runs/port-offsets-1.3.tsv

paths:
	for level in cpc cpc_1g25; do \
	  echo "$$level"; python3 flow/path_kinds.py --timing $(PATHS_SIGNOFF)/$$level/timing/func || exit 1; \
	done
	python3 flow/port_offsets.py --timing $(PATHS_SIGNOFF)/cpc/timing/func --baseline $(PORT_OFFSETS)
	python3 flow/skew_check.py --report $(PATHS_SIGNOFF)/cpc/report.json --max-ps 30.2 --max-port-ps 12.6 --release 1.2

# the clock figures that release 1.3's record run publishes: insertion delays
# from the views read-back and the port registers' offsets from sign-off
publish-clocks:
	python3 flow/clock_insertion_check.py --work $(LAYOUT_DIR)/views_check --write $(CLOCK_INSERTION)
	python3 flow/port_offsets.py --timing $(PATHS_SIGNOFF)/cpc/timing/func --record $(PORT_OFFSETS)

# power of the last sign-off by group, unit and clock gate
POWER_TABLE ?= build/signoff/cpc/power/instances.tsv
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_TSV ?= build/power.tsv

power-report:
	rm -f $(POWER_TSV)
	python3 flow/power_report.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --tsv $(POWER_TSV)

# the whole flow from a clean checkout and an empty build folder: the layout,
# built once, its own checks and its sign-off at both grades under the release
# bars. A release compares its
# figures with runs/signoff.csv, which sign-off runs of their own with
# --record write beforehand. A failing own check does not stop the run: every
# check runs, sign-off judges the layout, and the run fails at the end if
# anything failed.
release:
	@test -z "$$(git status --porcelain)" || { echo "release: the checkout has changes"; git status --short; exit 1; }
	$(MAKE) clean
	$(MAKE) route views picture
	status=0; \
	$(MAKE) -k views-check insertion-check check own-checks || { status=1; echo "release: own checks failed"; }; \
	signoff run signoff/cpc.toml --release -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/cpc_1g25.toml --release -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) paths || { status=1; echo "release: make paths failed"; }; \
	exit $$status

views: $(VIEWS)
	@test -n "$(VIEWS)" || { echo "no hand-off views are defined"; exit 1; }

picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/placement.png

clean:
	rm -rf build/*
