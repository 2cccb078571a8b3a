SHELL := /bin/bash
# make signoff builds and judges every level unless a LEVEL narrows it; the
# level file gives LEVEL its default, so whether one was given is read first
LEVEL_GIVEN := $(filter-out undefined,$(origin LEVEL))
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/level.mk
include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/layout.mk
include flow/latency.mk
include flow/change.mk
include formal/formal.mk

PLACED_DEF = $(LAYOUT_DIR)/9_detail_place.def
SIGNOFF_CORES ?= 8

.PHONY: w256-check w256-routed-check bench-w256 ci-w256 compact-check compact-routed-check drc-windows drc-map head-wire full-size-routed-check ci-full ci-compact full-size-check pin-check publish-pins bench-1g25 grade-design-check early-1g25 publish-clocks insertion-check spare-check synth floorplan place route early check model-test bench ci signoff own-checks slvt-check utilization-check views picture clean paths power-report release

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/4_taps.odb

place: $(LAYOUT_DIR)/9_detail_place.odb

route: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

EARLY_OUT ?= build/signoff/early

early: $(LAYOUT_DIR)/9_detail_place.odb
	rm -rf $(EARLY_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

early-1g25: $(LAYOUT_DIR)/9_detail_place.odb
	rm -rf build/signoff/early_1g25
	signoff run signoff/cpc_1g25.toml --early $(PLACED_DEF) --out build/signoff/early_1g25

check: layout-check pin-check slice-check utilization-check unit-check spare-check

# each edge's pins in the full-size layout's order (runs/pins-1.3.tsv, which
# make publish-pins wrote from release 1.3's pin stage)
PIN_TABLE ?= runs/pins-1.3.tsv

pin-check: $(LAYOUT_DIR)/9_detail_place.odb flow/pin_table.py $(PIN_TABLE)
	$(LAYOUT_PYTHON) flow/pin_table.py --def $(LAYOUT_DIR)/9_detail_place.def --check $(PIN_TABLE)

# the pin table of the current layout's pin stage: release 1.3's for the
# full-size layout, the derivative's for the integration notes
PUBLISHED_PINS ?= $(PIN_TABLE)

publish-pins:
	$(LAYOUT_PYTHON) flow/pin_table.py --def $(LAYOUT_DIR)/2_pins.def --write $(PUBLISHED_PINS)

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	rm -rf build/signoff/function
	signoff run signoff/cpc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# the bench, mutants and coverage on the RTL of the derivative with one
# weight memory
bench-w256:
	rm -rf build/signoff/function_w256
	signoff run signoff/cpc_w256.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function_w256

# the bench at the 1.25 GHz grade's clock
bench-1g25:
	rm -rf build/signoff/function_1g25
	signoff run signoff/cpc_1g25.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_1g25

# the 1.25 GHz grade's design file against its generator
grade-design-check: flow/grade_design.py design.json
	python3 flow/grade_design.py --check

# the test command: model, bench at both grades, and each layout through
# placement with its checks, its scan capture, its constraints and its
# equivalence proof; the full-size layout's netlist and placement are compared
# with release 1.3's and the compact derivative's with release 1.5's. The
# derivative with one weight memory adds its bench, mutants, coverage and row
# map check. The three layouts and the proofs run side by side.
ci:
	$(MAKE) -j4 --output-sync=recurse ci-full ci-compact ci-w256 formal

ci-full: model-test grade-design-check bench bench-1g25 xcheck place check scan-capture-placed early early-1g25 equivalence full-size-check

ci-compact:
	$(MAKE) LEVEL=cpc_compact place check scan-capture-placed early equivalence compact-check

ci-w256:
	$(MAKE) LEVEL=cpc_w256 bench-w256 weight-map-check place check scan-capture-placed early equivalence w256-check

# The full-size layout's synthesized netlist and detailed-placement DEF against
# the checksums of release 1.3's build: a change to a script that both layouts
# run must leave the full-size layout as it was.
FULL_SIZE_SUMS = flow/full_size_1.3.sha256

# The compact derivative's synthesized netlist and detailed-placement DEF
# against the checksums of release 1.5's build, for the same reason: the
# derivative with one weight memory changes scripts that it also runs.
COMPACT_SUMS = flow/compact_1.5.sha256

compact-check: $(COMPACT_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc_compact || { echo "compact-check: FAIL, it judges the compact derivative (LEVEL=cpc_compact)"; exit 1; }
	sha256sum --check --strict $(COMPACT_SUMS) \
	  || { echo "compact-check: FAIL, the compact build differs from release 1.5's"; exit 1; }
	@echo "compact-check: PASS"

full-size-check: $(FULL_SIZE_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc || { echo "full-size-check: FAIL, it judges the full-size layout (LEVEL=cpc)"; exit 1; }
	sha256sum --check --strict $(FULL_SIZE_SUMS) \
	  || { echo "full-size-check: FAIL, the full-size build differs from release 1.3's"; exit 1; }
	@echo "full-size-check: PASS"

slvt-check: $(LAYOUT_DIR)/final.def flow/slvt_share.py
	$(LAYOUT_PYTHON) flow/slvt_share.py --def $(LAYOUT_DIR)/final.def

utilization-check: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/7_spares.odb flow/utilization.py
	$(LAYOUT_PYTHON) flow/utilization.py --def $(LAYOUT_DIR)/5_scan_swap.def --spares $(LAYOUT_DIR)/7_spares.def

# spare modules: contents, ties, chains, share and reach
spare-check: $(LAYOUT_DIR)/9_detail_place.odb flow/spare_report.py
	$(LAYOUT_PYTHON) flow/spare_report.py --def $(LAYOUT_DIR)/9_detail_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv \
	  --tsv $(LAYOUT_DIR)/spares.tsv

# the checks that sign-off leaves to the project
own-checks: xcheck scan-sim scan-capture scan-capture-faults routed-check slvt-check utilization-check unit-check latency-check

SIGNOFF_CONFIGS ?= signoff/cpc.toml signoff/cpc_1g25.toml

# the checks of a level that make signoff and make release run beside the
# sign-off command, with the level's own additions
LEVEL_CHECKS = views-check insertion-check check own-checks
LEVEL_CHECKS_cpc = full-size-check full-size-routed-check
LEVEL_CHECKS_cpc_compact = compact-check compact-routed-check
LEVEL_CHECKS_cpc_w256 = weight-map-check w256-check w256-routed-check

# make signoff: with no LEVEL, every layout from the checkout to GDS, ECOs
# included, then each level's sign-off configurations, its own checks and
# make paths. Every part runs, and the run fails at the end if any part
# failed, a miss listed in signoff/pending included. A LEVEL narrows it to one
# layout and its configurations (cpc: both grades).
ifeq ($(LEVEL_GIVEN),)
signoff:
	status=0; \
	for level in cpc cpc_compact cpc_w256; do \
	  $(MAKE) LEVEL=$$level signoff || { status=1; echo "signoff: $$level failed"; }; \
	done; \
	exit $$status
else
signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds views picture
	status=0; \
	$(MAKE) -k $(LEVEL_CHECKS) $(LEVEL_CHECKS_$(LEVEL)) || { status=1; echo "signoff: own checks of $(LEVEL) failed"; }; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_CORES) || { status=1; echo "signoff: $$config is not signed off"; }; \
	done; \
	$(MAKE) paths || { status=1; echo "signoff: make paths of $(LEVEL) failed"; }; \
	exit $$status
endif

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
PATHS_LEVELS ?= cpc cpc_1g25

paths:
	for level in $(PATHS_LEVELS); do \
	  echo "$$level"; python3 flow/path_kinds.py --timing $(PATHS_SIGNOFF)/$$level/timing/func || exit 1; \
	done
	python3 flow/port_offsets.py --timing $(PATHS_SIGNOFF)/$(LEVEL)/timing/func --baseline $(PORT_OFFSETS)
	python3 flow/skew_check.py --report $(PATHS_SIGNOFF)/$(LEVEL)/report.json --max-ps 30.2 --max-port-ps 12.6 --release 1.2

# the clock figures that release 1.3's record run publishes: insertion delays
# from the views read-back and the port registers' offsets from sign-off
publish-clocks:
	python3 flow/clock_insertion_check.py --work $(LAYOUT_DIR)/views_check --write $(CLOCK_INSERTION)
	python3 flow/port_offsets.py --timing $(PATHS_SIGNOFF)/$(LEVEL)/timing/func --record $(PORT_OFFSETS)

# the head unit's own nets: routed wire and half-perimeter in the routed DEF
head-wire: $(LAYOUT_DIR)/final.def flow/unit_wire.py
	$(LAYOUT_PYTHON) flow/unit_wire.py --def $(LAYOUT_DIR)/final.def --prefix u_head.

# power of the last sign-off by group, unit and clock gate
POWER_TABLE ?= build/signoff/cpc/power/instances.tsv
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_TSV ?= build/power.tsv

power-report:
	rm -f $(POWER_TSV)
	python3 flow/power_report.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --tsv $(POWER_TSV)

# the whole flow from a clean checkout and an empty build folder: the three
# layouts, each built once, their own checks and the sign-off of the
# full-size layout at both grades, of the compact derivative and of the
# derivative with one weight memory, under the release bars, then the windows
# of each sign-off's drc draw and the proofs.
# A release compares its figures with runs/signoff.csv, which sign-off runs
# of their own with --record write beforehand. A failing own check does not
# stop the run: every check runs, sign-off judges each layout, and the run
# fails at the end if anything failed.
release:
	@test -z "$$(git status --porcelain)" || { echo "release: the checkout has changes"; git status --short; exit 1; }
	$(MAKE) clean
	$(MAKE) LEVEL=cpc route views picture
	$(MAKE) LEVEL=cpc_compact route views picture
	$(MAKE) LEVEL=cpc_w256 route views picture
	status=0; \
	$(MAKE) -k LEVEL=cpc $(LEVEL_CHECKS) $(LEVEL_CHECKS_cpc) \
	  || { status=1; echo "release: own checks of the full-size layout failed"; }; \
	$(MAKE) -k LEVEL=cpc_compact $(LEVEL_CHECKS) $(LEVEL_CHECKS_cpc_compact) \
	  || { status=1; echo "release: own checks of the compact derivative failed"; }; \
	$(MAKE) -k LEVEL=cpc_w256 $(LEVEL_CHECKS) $(LEVEL_CHECKS_cpc_w256) \
	  || { status=1; echo "release: own checks of the derivative with one weight memory failed"; }; \
	for config in cpc cpc_1g25 cpc_compact cpc_w256; do \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_CORES) || { status=1; echo "release: $$config is not signed off"; }; \
	done; \
	$(MAKE) LEVEL=cpc paths || { status=1; echo "release: make paths of the full-size layout failed"; }; \
	$(MAKE) LEVEL=cpc_compact paths || { status=1; echo "release: make paths of the compact derivative failed"; }; \
	$(MAKE) LEVEL=cpc_w256 paths || { status=1; echo "release: make paths of the derivative with one weight memory failed"; }; \
	$(MAKE) LEVEL=cpc drc-windows DRC_DRAWS=default=build/signoff/cpc DRC_TABLE=build/drc-windows-cpc.tsv \
	  || { status=1; echo "release: the full-size layout's drc windows failed"; }; \
	$(MAKE) LEVEL=cpc_compact drc-windows DRC_DRAWS=default=build/signoff/cpc_compact DRC_TABLE=build/drc-windows-cpc_compact.tsv \
	  || { status=1; echo "release: the compact derivative's drc windows failed"; }; \
	$(MAKE) LEVEL=cpc_w256 drc-windows DRC_DRAWS=default=build/signoff/cpc_w256 DRC_TABLE=build/drc-windows-cpc_w256.tsv \
	  || { status=1; echo "release: the drc windows of the derivative with one weight memory failed"; }; \
	$(MAKE) formal || { status=1; echo "release: make formal failed"; }; \
	exit $$status

# the full-size routed DEF against release 1.3's, byte for byte
FULL_SIZE_ROUTED_SUM = flow/full_size_routed_1.3.sha256

full-size-routed-check: $(FULL_SIZE_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc || { echo "full-size-routed-check: FAIL, it judges the full-size layout (LEVEL=cpc)"; exit 1; }
	sha256sum --check --strict $(FULL_SIZE_ROUTED_SUM) \
	  || { echo "full-size-routed-check: FAIL, the full-size routed DEF differs from release 1.3's"; exit 1; }
	@echo "full-size-routed-check: PASS"

# the compact derivative's routed DEF against release 1.5's, byte for byte
COMPACT_ROUTED_SUM = flow/compact_routed_1.5.sha256

compact-routed-check: $(COMPACT_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc_compact || { echo "compact-routed-check: FAIL, it judges the compact derivative (LEVEL=cpc_compact)"; exit 1; }
	sha256sum --check --strict $(COMPACT_ROUTED_SUM) \
	  || { echo "compact-routed-check: FAIL, the compact routed DEF differs from release 1.5's"; exit 1; }
	@echo "compact-routed-check: PASS"

# The derivative with one weight memory's synthesized netlist and
# detailed-placement DEF, and its routed DEF, against the checksums of release
# 1.7's build, as for the other two layouts.
W256_SUMS = flow/w256_1.7.sha256
W256_ROUTED_SUM = flow/w256_routed_1.7.sha256

w256-check: $(W256_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc_w256 || { echo "w256-check: FAIL, it judges the derivative with one weight memory (LEVEL=cpc_w256)"; exit 1; }
	sha256sum --check --strict $(W256_SUMS) \
	  || { echo "w256-check: FAIL, the build of cpc_w256 differs from release 1.7's"; exit 1; }
	@echo "w256-check: PASS"

w256-routed-check: $(W256_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc_w256 || { echo "w256-routed-check: FAIL, it judges the derivative with one weight memory (LEVEL=cpc_w256)"; exit 1; }
	sha256sum --check --strict $(W256_ROUTED_SUM) \
	  || { echo "w256-routed-check: FAIL, the routed DEF of cpc_w256 differs from release 1.7's"; exit 1; }
	@echo "w256-routed-check: PASS"

# windows of the drc check's draws on the level's routed layout: a table of
# every clip's window from the draws' folders (DRC_DRAWS = NAME=FOLDER ...),
# and a map of the windows and a list of those never read from the table
DRC_TABLE ?= runs/drc-windows-$(LEVEL).tsv
DRC_MAP ?= runs/drc-map-$(LEVEL).png

drc-windows: $(LAYOUT_DIR)/final.def flow/drc_windows.py
	@test -n "$(DRC_DRAWS)" || { echo "drc-windows: FAIL, no DRC_DRAWS given"; exit 1; }
	python3 flow/drc_windows.py --layout $(LAYOUT_DIR)/final.def $(addprefix --draw ,$(DRC_DRAWS)) --tsv $(DRC_TABLE)

drc-map: $(LAYOUT_DIR)/final.def flow/drc_map.py
	$(LAYOUT_PYTHON) flow/drc_map.py --def $(LAYOUT_DIR)/final.def --table $(DRC_TABLE) --out $(DRC_MAP)

views: $(VIEWS)
	@test -n "$(VIEWS)" || { echo "no hand-off views are defined"; exit 1; }

picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/placement.png

clean:
	rm -rf build/*
