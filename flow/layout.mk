LAYOUT_DIR ?= build/cpc
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

LAYOUT_SCRIPTS = flow/settings.tcl flow/stage.tcl
LAYOUT_PYTHON = $(OPENROAD) -python -no_init -no_splash -exit

export LAYOUT_DIR
export LAYOUT_NETLIST
export LAYOUT_SDC

# stages
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_DIR)/logs
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/1_floorplan.log)

$(LAYOUT_DIR)/2_pins.odb: flow/pins.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/1_floorplan.odb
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

$(LAYOUT_DIR)/8_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/7_global_place.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/8_scan_stitch.log)

$(LAYOUT_DIR)/9_detail_place.odb $(LAYOUT_DIR)/9_detail_place.v &: flow/detail_place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/8_scan_stitch.odb
	$(call run_layout,$<,$(LAYOUT_DIR)/logs/9_detail_place.log)

# checks
.PHONY: place layout-check slice-check layout-picture
place: $(LAYOUT_DIR)/9_detail_place.odb

layout-check: $(LAYOUT_DIR)/9_detail_place.odb flow/check_floorplan.py
	$(LAYOUT_PYTHON) flow/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/9_detail_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv

slice-check: $(LAYOUT_DIR)/9_detail_place.odb flow/slice_check.py
	$(LAYOUT_PYTHON) flow/slice_check.py --plan $(LAYOUT_DIR)/slices.tsv --def $(LAYOUT_DIR)/9_detail_place.def

layout-picture: $(LAYOUT_DIR)/9_detail_place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/9_detail_place.def PICTURE=$(LAYOUT_DIR)/9_detail_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

EQ_NETLIST = $(LAYOUT_DIR)/9_detail_place.v
