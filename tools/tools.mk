SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck

THREADS ?= 4

# MAC_COLUMNS overrides the RTL's default for a trial synthesis only
MAC_COLUMNS ?=

DESIGN_FILE ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)

KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(KIT_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
          $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
          $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_256x64.lib \
          $(if $(CPC_WEIGHT_MEMORY),$(KIT_LIBS)/fakeram7_256x256.lib)

SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
# the equivalence checker's work folder; each derivative has its own, named
# here rather than in flow/level.mk, which holds no tool's name
EQ_DIR_cpc_compact = build/eqcheck_compact
EQ_DIR_cpc_w256 = build/eqcheck_w256
EQ_DIR ?= $(or $(EQ_DIR_$(LEVEL)),build/eqcheck)

# options that only the router knows, sourced by flow/stage.tcl
export LAYOUT_TOOL_OPTIONS = tools/layout_options.tcl

# layout stage: $(call run_layout,SCRIPT,LOG), with the constraints of the
# speed grade that the layout is built at (LAYOUT_GRADE, set by the flow)
run_layout = CPC_GRADE=$(LAYOUT_GRADE) $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(DESIGN_FILE) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_FILE) lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) MAC_COLUMNS=$(MAC_COLUMNS) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp \
	  CPC_GRADE=$(LAYOUT_GRADE) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# reference for the equivalence check, without the scan outputs
$(EQ_DIR)/ref.v: $(DESIGN_FILE) $(RTL_FILES)
	mkdir -p $(EQ_DIR)
	TMPDIR=/tmp $(SYNTH) ref --top cpc $(addprefix --lib ,$(EQ_LIBS)) \
	  $(if $(MAC_COLUMNS),-G MAC_COLUMNS=$(MAC_COLUMNS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref.findings -o $@ $(RTL_FILES)

# $(EQ_NETLIST), the last netlist of the flow that CI runs, is defined by the
# layout rules included after this file, so it is expanded a second time
.SECONDEXPANSION:
.PHONY: equivalence
equivalence: $(EQ_DIR)/ref.v $$(EQ_NETLIST) $(SYNTH_NETLIST)
	python3 tools/eqcheck/prepare.py --netlist $(EQ_NETLIST) --reference $(EQ_DIR)/ref.v --findings $(EQ_DIR)/ref.findings \
	  --stages $(SYNTH_DIR)/hints --work $(EQ_DIR)/work --top cpc --clock clk --clock cfg_clk \
	  --constant scan_en=0 --remove-port scan_out --ignore-cell 'TAPCELL*' \
	  $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) --budget 1800
	cd "$$(realpath $(EQ_DIR)/work)" && $(EQCHECK) --config job.yaml
