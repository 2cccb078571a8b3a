LAYOUT_DIR ?= build/cpc
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
# The layout is built with the 1.25 GHz grade's constraints and signed off at
# both grades (specification, Speed grades).
LAYOUT_GRADE ?= cpc_1g25
OPENROAD ?= openroad
STREAM ?= python3

LAYOUT_SCRIPTS = flow/settings.tcl flow/stage.tcl $(LAYOUT_TOOL_OPTIONS) $(if $(LAYOUT_VARIANT),flow/variant_$(LAYOUT_VARIANT).tcl)
LAYOUT_PYTHON = $(OPENROAD) -python -no_init -no_splash -exit

export LAYOUT_DIR
export LAYOUT_NETLIST
export LAYOUT_SDC

# the pin table that the pin stage keeps (flow/settings.tcl)
PIN_STAGE_TABLE = runs/pins-1.3.tsv

# stages
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_DIR)/logs
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/1_floorplan.log)

$(LAYOUT_DIR)/2_pins.odb: flow/pins.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/1_floorplan.odb $(PIN_STAGE_TABLE)
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/2_pins.log)

$(LAYOUT_DIR)/3_pdn.odb: flow/pdn.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/2_pins.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/3_pdn.log)

$(LAYOUT_DIR)/4_taps.odb: flow/taps.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/3_pdn.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/4_taps.log)

$(LAYOUT_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/4_taps.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/5_scan_swap.log)

$(LAYOUT_DIR)/slices.tsv: flow/slice_plan.py flow/layout_db.py flow/settings.tcl $(LAYOUT_DIR)/5_scan_swap.odb
	$(LAYOUT_PYTHON) flow/slice_plan.py --def $(LAYOUT_DIR)/5_scan_swap.def --out $@

$(LAYOUT_DIR)/6_slices.odb: flow/slices.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/slices.tsv
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/6_slices.log)

$(LAYOUT_DIR)/7_global_place.odb: flow/global_place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/6_slices.odb $(LAYOUT_SDC)
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/7_global_place.log)

$(LAYOUT_DIR)/7_spares.odb: flow/spares.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/7_global_place.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/7_spares.log)

$(LAYOUT_DIR)/8_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/7_spares.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/8_scan_stitch.log)

$(LAYOUT_DIR)/9_detail_place.odb $(LAYOUT_DIR)/9_detail_place.v &: flow/detail_place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/8_scan_stitch.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/9_detail_place.log)

$(LAYOUT_DIR)/10_clock_tree.odb: flow/clock_tree.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/9_detail_place.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/10_clock_tree.log)

$(LAYOUT_DIR)/11_global_route.odb: flow/global_route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/10_clock_tree.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/11_global_route.log)

$(LAYOUT_DIR)/12_route.odb $(LAYOUT_DIR)/12_route.def $(LAYOUT_DIR)/12_route.v $(LAYOUT_DIR)/12_route.spef &: flow/route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/11_global_route.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/12_route.log)

$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/eco.spef &: flow/eco.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/12_route.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/eco.log)

# hand-off layout
# It is the ECO's, or the routed one where the flow has no ECO.
HANDOFF_STAGE = $(if $(wildcard flow/eco.tcl),eco,12_route)
HANDOFF_FILES = odb def v spef

$(addprefix $(LAYOUT_DIR)/final.,$(HANDOFF_FILES)) &: $(addprefix $(LAYOUT_DIR)/$(HANDOFF_STAGE).,$(HANDOFF_FILES))
	for kind in $(HANDOFF_FILES); do cp $(LAYOUT_DIR)/$(HANDOFF_STAGE).$$kind $(LAYOUT_DIR)/final.$$kind; done

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py flow/settings.tcl
	$(STREAM) flow/gds.py --def $< --out $@

# views
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow typical fast
# constraint views: func at each speed grade, and shift
VIEW_SDCS ?= cpc_func.sdc cpc_1g25_func.sdc cpc_shift.sdc
SLICE_SCRIPTS = flow/slice_plan.py flow/layout_db.py flow/slices.tcl flow/settings.tcl flow/stage.tcl
VIEWS = $(addprefix $(VIEW_DIR)/,cpc.gds cpc.lef cpc.v cpc.spef $(VIEW_CORNERS:%=cpc_%.lib) $(VIEW_SDCS) \
  scan_chains.tsv slices.tsv $(addprefix slice_placement/,$(notdir $(SLICE_SCRIPTS))))
export VIEW_DIR

$(VIEW_DIR)/cpc_%.lib: flow/timing_view.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* $(call run_layout,$<,$(LAYOUT_DIR)/logs/view_$*.log)

$(VIEW_DIR)/cpc.lef: flow/abstract.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEW_DIR)
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/view_abstract.log)

VIEW_SDC_SOURCES = flow/view_sdc.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef

$(VIEW_DIR)/cpc_func.sdc: $(VIEW_SDC_SOURCES) constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_GRADE=cpc VIEW_FILE=$(notdir $@) LAYOUT_SDC=constraints/func.sdc \
	  $(call run_layout,$<,$(LAYOUT_DIR)/logs/view_sdc_func.log)

$(VIEW_DIR)/cpc_1g25_func.sdc: $(VIEW_SDC_SOURCES) constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_GRADE=cpc_1g25 VIEW_FILE=$(notdir $@) LAYOUT_SDC=constraints/func.sdc \
	  $(call run_layout,$<,$(LAYOUT_DIR)/logs/view_sdc_1g25_func.log)

$(VIEW_DIR)/cpc_shift.sdc: $(VIEW_SDC_SOURCES) constraints/shift.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_FILE=$(notdir $@) LAYOUT_SDC=constraints/shift.sdc $(call run_layout,$<,$(LAYOUT_DIR)/logs/view_sdc_shift.log)

# The kit's extraction rules hold one corner, so one SPEF serves every corner.
$(VIEW_DIR)/cpc.%: $(LAYOUT_DIR)/final.%
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/%.tsv: $(LAYOUT_DIR)/%.tsv $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/slice_placement/%: flow/%
	mkdir -p $(dir $@)
	cp $< $@

# slice placement on a new netlist: make slices LAYOUT_NETLIST=FILE
.PHONY: slices views-check
slices: $(LAYOUT_DIR)/6_slices.odb

# read-back of every view in the tools of an integrator
# The insertion delays that the views must keep are those that the level's
# release published from its record run (integration notes, Clocks): release
# 1.9's for the full-size layout.
VIEW_CHECK_DIR = $(LAYOUT_DIR)/views_check
CLOCK_INSERTION ?= runs/clock-insertion-1.9.tsv

views-check: $(VIEWS) $(CLOCK_INSERTION) flow/check_views.py flow/view_top.py flow/views_check.tcl flow/views_sdc_check.tcl \
  flow/views_hold_check.tcl
	python3 flow/check_views.py --views $(VIEW_DIR) --work $(VIEW_CHECK_DIR) --openroad $(OPENROAD) \
	  --insertion $(CLOCK_INSERTION) --level $(LEVEL)

# checks
.PHONY: place layout-check slice-check routed-check layout-picture unit-check placement-picture
place: $(LAYOUT_DIR)/9_detail_place.odb

layout-check: $(LAYOUT_DIR)/9_detail_place.odb flow/check_floorplan.py
	$(LAYOUT_PYTHON) flow/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/9_detail_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv

slice-check: $(LAYOUT_DIR)/9_detail_place.odb flow/slice_check.py
	$(LAYOUT_PYTHON) flow/slice_check.py --plan $(LAYOUT_DIR)/slices.tsv --def $(LAYOUT_DIR)/9_detail_place.def

routed-check: $(LAYOUT_DIR)/final.def flow/slice_check.py
	$(LAYOUT_PYTHON) flow/slice_check.py --plan $(LAYOUT_DIR)/slices.tsv --def $(LAYOUT_DIR)/final.def

# units against their bands, and their picture
unit-check: $(LAYOUT_DIR)/9_detail_place.odb flow/unit_report.py flow/units.py
	$(LAYOUT_PYTHON) flow/unit_report.py --def $(LAYOUT_DIR)/9_detail_place.def --table $(LAYOUT_DIR)/units.tsv --check

$(LAYOUT_DIR)/placement.png: $(LAYOUT_DIR)/9_detail_place.odb flow/placement_picture.py flow/units.py
	$(LAYOUT_PYTHON) flow/placement_picture.py --def $(LAYOUT_DIR)/9_detail_place.def --out $@

placement-picture: $(LAYOUT_DIR)/placement.png

layout-picture: $(LAYOUT_DIR)/9_detail_place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/9_detail_place.def PICTURE=$(LAYOUT_DIR)/9_detail_place.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

EQ_NETLIST = $(LAYOUT_DIR)/9_detail_place.v

# routing congestion of a placed stage by area: make congestion CONGESTION_STAGE=10_clock_tree
CONGESTION_STAGE ?= 9_detail_place
.PHONY: congestion
congestion: flow/congestion_map.tcl flow/edge_congestion.py
	rm -f $(LAYOUT_DIR)/$(CONGESTION_STAGE)_congestion.csv
	CONGESTION_DEF=$(LAYOUT_DIR)/$(CONGESTION_STAGE).def CONGESTION_MAP=$(LAYOUT_DIR)/$(CONGESTION_STAGE)_congestion.csv \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash flow/congestion_map.tcl > $(LAYOUT_DIR)/logs/$(CONGESTION_STAGE)_congestion.log 2>&1
	$(LAYOUT_PYTHON) flow/edge_congestion.py --def $(LAYOUT_DIR)/$(CONGESTION_STAGE).def \
	  --map $(LAYOUT_DIR)/$(CONGESTION_STAGE)_congestion.csv --slices $(LAYOUT_DIR)/slices.tsv

# the window broadcast's worst paths of a saved stage: make broadcast-paths PATHS_STAGE=final
.PHONY: broadcast-paths
broadcast-paths: flow/broadcast_paths.tcl
	PATHS_STAGE=$(PATHS_STAGE) $(call run_layout,$<,$(LAYOUT_DIR)/logs/$(PATHS_STAGE)_broadcast.log) \
	  | grep -E '^broadcast|^Startpoint|^Endpoint|slack'

# worst paths of a saved stage by kind: make stage-paths PATHS_STAGE=9_detail_place
PATHS_STAGE ?= 9_detail_place
PATHS_CORNER ?= slow
.PHONY: stage-paths
stage-paths: flow/stage_paths.tcl flow/path_kinds.py
	PATHS_STAGE=$(PATHS_STAGE) PATHS_CORNER=$(PATHS_CORNER) PATHS_TABLE=$(LAYOUT_DIR)/$(PATHS_STAGE)_paths.tsv \
	  $(call run_layout,$<,$(LAYOUT_DIR)/logs/$(PATHS_STAGE)_paths.log)
	python3 flow/path_kinds.py --table $(LAYOUT_DIR)/$(PATHS_STAGE)_paths.tsv
