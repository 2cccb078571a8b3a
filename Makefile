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

.PHONY: target-figures w256-check w256-routed-check signoff-config bench-w256 ci-w256 compact-check compact-routed-check drc-windows drc-map head-wire full-size-routed-check ci-full ci-compact full-size-check pin-check publish-pins bench-1g25 grade-design-check early-1g25 publish-clocks insertion-check spare-check synth floorplan place route early check model-test bench ci signoff own-checks slvt-check utilization-check views picture clean paths power-report release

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

# the layout's checks through placement
PLACED_CHECKS = layout-check pin-check slice-check utilization-check unit-check spare-check

check: $(PLACED_CHECKS)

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
# equivalence proof; each layout's netlist and placement are compared with
# release 1.9's. The derivative with one weight memory adds its bench,
# mutants, coverage and row map check. The three layouts and the proofs run
# side by side.
ci:
	$(MAKE) -j4 --output-sync=recurse ci-full ci-compact ci-w256 formal

ci-full: model-test grade-design-check bench bench-1g25 xcheck place check scan-capture-placed early early-1g25 equivalence full-size-check

ci-compact:
	$(MAKE) LEVEL=cpc_compact place check scan-capture-placed early equivalence compact-check

ci-w256:
	$(MAKE) LEVEL=cpc_w256 bench-w256 weight-map-check place check scan-capture-placed early equivalence w256-check

# Each layout's synthesized netlist and detailed-placement DEF against the
# checksums of release 1.9's build: a change to a script that the layouts
# share must leave every released layout as it was.
FULL_SIZE_SUMS = flow/full_size_1.9.sha256
COMPACT_SUMS = flow/compact_1.9.sha256

compact-check: $(COMPACT_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc_compact || { echo "compact-check: FAIL, it judges the compact derivative (LEVEL=cpc_compact)"; exit 1; }
	sha256sum --check --strict $(COMPACT_SUMS) \
	  || { echo "compact-check: FAIL, the compact build differs from release 1.9's"; exit 1; }
	@echo "compact-check: PASS"

full-size-check: $(FULL_SIZE_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc || { echo "full-size-check: FAIL, it judges the full-size layout (LEVEL=cpc)"; exit 1; }
	sha256sum --check --strict $(FULL_SIZE_SUMS) \
	  || { echo "full-size-check: FAIL, the full-size build differs from release 1.9's"; exit 1; }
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
OWN_CHECKS = xcheck scan-sim scan-capture scan-capture-faults routed-check slvt-check utilization-check unit-check latency-check

own-checks: $(OWN_CHECKS)

# The levels that make signoff and make release build and judge, and the
# sign-off configurations of each. This is the one list of both targets.
LEVELS = cpc cpc_compact cpc_w256
SIGNOFF_CONFIGS_cpc = signoff/cpc.toml signoff/cpc_1g25.toml
SIGNOFF_CONFIGS_cpc_compact = signoff/cpc_compact.toml
SIGNOFF_CONFIGS_cpc_w256 = signoff/cpc_w256.toml
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIGS_$(LEVEL))

# Flags of every signoff run that make signoff starts. make release passes
# the release bars (--release) through it.
SIGNOFF_FLAGS ?=

# a word list with each word once, in its first place
uniq = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))

# The checks of a level that make signoff runs beside the sign-off command,
# one by one, so that a miss names its check: the views read-back, the
# insertion delays, the placed layout's checks and the checks that sign-off
# leaves to the project, then the level's own additions (its weight-memory
# map and its checksums against the release that fixed its build).
LEVEL_CHECKS_cpc = full-size-check full-size-routed-check
LEVEL_CHECKS_cpc_compact = compact-check compact-routed-check
LEVEL_CHECKS_cpc_w256 = weight-map-check w256-check w256-routed-check
LEVEL_CHECKS = $(call uniq,views-check insertion-check $(PLACED_CHECKS) $(OWN_CHECKS) $(LEVEL_CHECKS_$(LEVEL)))

# make signoff: with no LEVEL, every level of LEVELS in turn; a LEVEL narrows
# it to one layout and its configurations (cpc: both grades). For a level,
# the layout from the checkout to GDS, ECOs included, with its views and
# pictures; then each check of LEVEL_CHECKS, each sign-off configuration and
# make paths. Every part runs; the run fails at its end if any part missed,
# a miss listed in signoff/pending included, and prints each level with the
# checks and configurations that it missed. Each step is a make of its own, so
# that make -n prints every command without running one.
ifeq ($(LEVEL_GIVEN),)
signoff:
	misses=$$(mktemp); \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level SIGNOFF_MISSES=$$misses signoff || true; \
	done; \
	if [ -s $$misses ]; then \
	  echo "signoff: FAIL, missed by level:"; sed 's/^/  /' $$misses; rm -f $$misses; exit 1; \
	fi; \
	rm -f $$misses; echo "signoff: every level of $(LEVELS) passed$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"
else
signoff:
	missed=; \
	if $(MAKE) route views picture; then \
	  for check in $(LEVEL_CHECKS); do \
	    $(MAKE) $$check || missed="$$missed $$check"; \
	  done; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    $(MAKE) signoff-config SIGNOFF_RUN_CONFIG=$$config || missed="$$missed $$config"; \
	  done; \
	  $(MAKE) paths || missed="$$missed paths"; \
	else \
	  missed=" route-views-picture"; \
	fi; \
	if [ -n "$$missed" ]; then \
	  echo "signoff: $(LEVEL) missed:$$missed"; \
	  $(if $(SIGNOFF_MISSES),echo "$(LEVEL):$$missed" >> $(SIGNOFF_MISSES);) \
	  exit 1; \
	fi; \
	echo "signoff: $(LEVEL) passed"
endif

# one sign-off configuration, SIGNOFF_RUN_CONFIG, with SIGNOFF_FLAGS
signoff-config:
	@test -n "$(SIGNOFF_RUN_CONFIG)" || { echo "signoff-config: FAIL, no SIGNOFF_RUN_CONFIG given"; exit 1; }
	signoff run $(SIGNOFF_RUN_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

# the clock insertion delay from the views read-back against the figures
# that the level's release published
insertion-check: flow/clock_insertion_check.py $(CLOCK_INSERTION)
	python3 flow/clock_insertion_check.py --work $(LAYOUT_DIR)/views_check --published $(CLOCK_INSERTION)

# worst paths of the last sign-off of each grade by kind, setup at SS and hold
# at FF in func, the port registers' clock offsets against the record run of
# the level's release, and the clock skew and port registers' skew against
# release 1.2's figures, which are the clock targets of every layout
PATHS_SIGNOFF ?= build/signoff
PORT_OFFSETS ?= runs/port-offsets-1.9.tsv
# the sign-off folders of the level's configurations
PATHS_LEVELS = $(patsubst signoff/%.toml,%,$(SIGNOFF_CONFIGS))

paths:
	for level in $(PATHS_LEVELS); do \
	  echo "$$level"; python3 flow/path_kinds.py --timing $(PATHS_SIGNOFF)/$$level/timing/func || exit 1; \
	done
	python3 flow/port_offsets.py --timing $(PATHS_SIGNOFF)/$(LEVEL)/timing/func --baseline $(PORT_OFFSETS)
	python3 flow/skew_check.py --report $(PATHS_SIGNOFF)/$(LEVEL)/report.json --max-ps 30.2 --max-port-ps 12.6 --release 1.2

# the clock figures that a release's record run publishes: insertion delays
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

# make release: make signoff with no LEVEL, under the release bars, from a
# clean checkout and an empty build folder, so that its run is also the make
# signoff run; then what a release adds: the windows of each level's drc draw
# and the proofs. The checksum checks are among each level's LEVEL_CHECKS. A
# release compares its figures with runs/signoff.csv, which sign-off runs of
# their own with --record write beforehand. Every part runs, and the run fails
# at its end if any part missed, naming it.
release:
	@test -z "$(LEVEL_GIVEN)" || { echo "release: FAIL, a release builds every level; LEVEL=$(LEVEL) is not taken"; exit 1; }
	@test -z "$$(git status --porcelain)" || { echo "release: FAIL, the checkout has changes"; git status --short; exit 1; }
	$(MAKE) clean
	missed=; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || missed="$$missed signoff"; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level drc-windows DRC_DRAWS=default=build/signoff/$$level DRC_TABLE=build/drc-windows-$$level.tsv \
	    || missed="$$missed $$level:drc-windows"; \
	done; \
	$(MAKE) formal || missed="$$missed formal"; \
	if [ -n "$$missed" ]; then echo "release: FAIL, missed:$$missed"; exit 1; fi; \
	echo "release: every level signed off under the release bars; drc windows and proofs passed"

# the README's targets table, row by row, against the log of one run of make
# signoff or make release (TARGETS_LOG) and its sign-off reports
target-figures: flow/target_figures.py
	@test -n "$(TARGETS_LOG)" || { echo "target-figures: FAIL, no TARGETS_LOG given"; exit 1; }
	python3 flow/target_figures.py --log $(TARGETS_LOG) --signoff build/signoff --readme README.md

# each layout's routed DEF against release 1.9's, byte for byte
FULL_SIZE_ROUTED_SUM = flow/full_size_routed_1.9.sha256

full-size-routed-check: $(FULL_SIZE_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc || { echo "full-size-routed-check: FAIL, it judges the full-size layout (LEVEL=cpc)"; exit 1; }
	sha256sum --check --strict $(FULL_SIZE_ROUTED_SUM) \
	  || { echo "full-size-routed-check: FAIL, the full-size routed DEF differs from release 1.9's"; exit 1; }
	@echo "full-size-routed-check: PASS"

COMPACT_ROUTED_SUM = flow/compact_routed_1.9.sha256

compact-routed-check: $(COMPACT_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc_compact || { echo "compact-routed-check: FAIL, it judges the compact derivative (LEVEL=cpc_compact)"; exit 1; }
	sha256sum --check --strict $(COMPACT_ROUTED_SUM) \
	  || { echo "compact-routed-check: FAIL, the compact routed DEF differs from release 1.9's"; exit 1; }
	@echo "compact-routed-check: PASS"

W256_SUMS = flow/w256_1.9.sha256
W256_ROUTED_SUM = flow/w256_routed_1.9.sha256

w256-check: $(W256_SUMS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/9_detail_place.odb
	@test "$(LEVEL)" = cpc_w256 || { echo "w256-check: FAIL, it judges the derivative with one weight memory (LEVEL=cpc_w256)"; exit 1; }
	sha256sum --check --strict $(W256_SUMS) \
	  || { echo "w256-check: FAIL, the build of cpc_w256 differs from release 1.9's"; exit 1; }
	@echo "w256-check: PASS"

w256-routed-check: $(W256_ROUTED_SUM) $(LAYOUT_DIR)/final.def
	@test "$(LEVEL)" = cpc_w256 || { echo "w256-routed-check: FAIL, it judges the derivative with one weight memory (LEVEL=cpc_w256)"; exit 1; }
	sha256sum --check --strict $(W256_ROUTED_SUM) \
	  || { echo "w256-routed-check: FAIL, the routed DEF of cpc_w256 differs from release 1.9's"; exit 1; }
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
