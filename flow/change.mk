# metal-only change on the base layout
# The base is the layout that the flow builds from the committed RTL. The
# change's RTL, model and bench are the base's with the patches in eco/
# applied to a copy, and its layout is the base's with spare cells rewired.
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = eco/halt_on_error_rtl.patch eco/halt_on_error_model.patch eco/halt_on_error_bench.patch
ECO_COPIED = design.json rtl tb model tests doc

$(ECO_DIR)/design.json: $(ECO_PATCHES) flow/eco_design.py design.json $(RTL_FILES) tb/cpc_tb.sv model/cpc_model.py tests/test_model.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -F0 < $$patch; done
	python3 flow/eco_design.py --source $(ECO_SOURCE) --out $@

.PHONY: eco-source eco-model-test
eco-source: $(ECO_DIR)/design.json

eco-model-test: $(ECO_DIR)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/tests/test_model.py

# layout
# The change script rewires spare cells on the base database and writes the
# patched DEF, with the changed nets unrouted, and their list. The changed
# nets are routed in a scratch session with every other net held as special
# wiring, and their wiring is spliced into the patched DEF.
CHANGE_DIR ?= build/change
CHANGE_BASE_DIR ?= build/cpc
CHANGE_SCRIPT = eco/halt_on_error.tcl

$(CHANGE_DIR)/patched.def $(CHANGE_DIR)/nets.txt &: $(CHANGE_SCRIPT) $(LAYOUT_SCRIPTS) $(CHANGE_BASE_DIR)/final.odb \
  $(CHANGE_BASE_DIR)/scan_chains.tsv
	mkdir -p $(CHANGE_DIR)/logs
	CHANGE_DIR=$(CHANGE_DIR) CHANGE_BASE_DIR=$(CHANGE_BASE_DIR) LAYOUT_DIR=$(CHANGE_BASE_DIR) \
	  $(call run_layout,$<,$(CHANGE_DIR)/logs/change_edit.log)

$(CHANGE_DIR)/scratch.def $(CHANGE_DIR)/change_route.rpt &: flow/change_route.tcl $(LAYOUT_SCRIPTS) \
  $(CHANGE_DIR)/patched.def $(CHANGE_DIR)/nets.txt
	CHANGE_DEF=$(CHANGE_DIR)/patched.def CHANGE_NETS=$(CHANGE_DIR)/nets.txt CHANGE_OUT=$(CHANGE_DIR)/scratch.def \
	  LAYOUT_DIR=$(CHANGE_DIR) $(call run_layout,$<,$(CHANGE_DIR)/logs/change_route.log)

$(CHANGE_DIR)/change.def: flow/change_splice.py $(CHANGE_DIR)/patched.def $(CHANGE_DIR)/scratch.def $(CHANGE_DIR)/nets.txt
	python3 flow/change_splice.py --patched $(CHANGE_DIR)/patched.def --scratch $(CHANGE_DIR)/scratch.def \
	  --nets $(CHANGE_DIR)/nets.txt --out $@

# database, netlist and parasitics of the changed layout
$(CHANGE_DIR)/change.odb $(CHANGE_DIR)/change.v $(CHANGE_DIR)/change.spef &: flow/change_final.tcl $(LAYOUT_SCRIPTS) \
  $(CHANGE_DIR)/change.def $(CHANGE_DIR)/nets.txt
	CHANGE_DIR=$(CHANGE_DIR) LAYOUT_DIR=$(CHANGE_DIR) $(call run_layout,$<,$(CHANGE_DIR)/logs/change_final.log)

$(CHANGE_DIR)/scan_chains.tsv $(CHANGE_DIR)/slices.tsv $(CHANGE_DIR)/units.tsv: $(CHANGE_DIR)/%: $(CHANGE_BASE_DIR)/%
	mkdir -p $(CHANGE_DIR)
	cp $< $@

.PHONY: change change-nets-check
change: $(CHANGE_DIR)/change.odb $(CHANGE_DIR)/scan_chains.tsv $(CHANGE_DIR)/slices.tsv $(CHANGE_DIR)/units.tsv

change-nets-check: $(CHANGE_BASE_DIR)/final.def $(CHANGE_DIR)/change.def $(CHANGE_DIR)/nets.txt flow/change_nets_check.py
	python3 flow/change_nets_check.py --base $(CHANGE_BASE_DIR)/final.def --changed $(CHANGE_DIR)/change.def \
	  --nets $(CHANGE_DIR)/nets.txt

# the changed nets' paths on extracted wires, at SS and at FF
change-timing: $(CHANGE_DIR)/change.odb flow/change_timing.tcl
	for corner in slow fast; do \
	  CHANGE_CORNER=$$corner LAYOUT_DIR=$(CHANGE_DIR) $(call run_layout,flow/change_timing.tcl,$(CHANGE_DIR)/logs/change_timing_$$corner.log); \
	done

# the changed layout's hand-off views, pictures and own checks run the base's
# rules on the change's folder
CHANGE_MAKE = $(MAKE) LAYOUT_DIR=$(CHANGE_DIR) HANDOFF_STAGE=change

.PHONY: change-timing eco eco-views eco-checks
eco: change
	$(CHANGE_MAKE) route views $(CHANGE_DIR)/layout.png

# The views read-back holds release 1.0's insertion delays, which the base
# misses, so the comparison with the base's figures runs whatever it says.
eco-checks: eco change-nets-check change-timing
	status=0; \
	$(CHANGE_MAKE) -k views-check scan-sim routed-check slvt-check latency-check || status=1; \
	python3 flow/clock_insertion_check.py --work $(CHANGE_DIR)/views_check \
	  --compare $(CHANGE_BASE_DIR)/views_check || status=1; \
	exit $$status
