# metal-only change on the base layout
# The base is the layout that the flow builds from the committed RTL. A change
# is a script that rewires spare cells on the base's routed database
# (CHANGE_SCRIPT); its RTL is the committed RTL of the release that it makes.
# Release 1.3 has no change of its own, so these rules run only with
# CHANGE_SCRIPT given.
# layout
# The change script rewires spare cells on the base database and writes the
# patched DEF, with the changed nets unrouted, and their list. The changed
# nets are routed in a scratch session with every other net held as special
# wiring, and their wiring is spliced into the patched DEF.
CHANGE_DIR ?= build/change
CHANGE_BASE_DIR ?= build/cpc
CHANGE_SCRIPT ?=

$(CHANGE_DIR)/patched.def $(CHANGE_DIR)/nets.txt &: $(CHANGE_SCRIPT) $(LAYOUT_SCRIPTS) $(CHANGE_BASE_DIR)/final.odb \
  $(CHANGE_BASE_DIR)/scan_chains.tsv
	@test -n "$(CHANGE_SCRIPT)" || { echo "change: no CHANGE_SCRIPT given"; exit 1; }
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

# The change's clock figures are compared with the base's whatever the views
# read-back says.
eco-checks: eco change-nets-check change-timing
	status=0; \
	$(CHANGE_MAKE) -k views-check scan-sim routed-check slvt-check latency-check || status=1; \
	python3 flow/clock_insertion_check.py --work $(CHANGE_DIR)/views_check \
	  --compare $(CHANGE_BASE_DIR)/views_check || status=1; \
	exit $$status
