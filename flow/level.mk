# The level that a make call builds. LEVEL=cpc, the default, is the full-size
# layout, built at the 1.25 GHz grade and signed off at both grades; every
# setting below leaves it as release 1.3 has it. LEVEL=cpc_compact is the
# compact derivative of release 1.4: the same RTL, synthesized at 1.125 GHz,
# in an outline sized again from its own netlist (specification, Compact
# derivative), with its build in folders of its own. LEVEL=cpc_w256 is the
# derivative of release 1.6 with one 256x256 weight memory: its own RTL, from
# design_w256.json, in the compact derivative's outline (specification,
# Derivative with one weight memory).
LEVEL ?= cpc

# the design file whose RTL the level builds
DESIGN_FILE = design.json

ifeq ($(LEVEL),cpc)
# the weight-memory setting belongs to the derivative alone, even where the
# caller's environment holds it
override CPC_WEIGHT_MEMORY :=
unexport CPC_WEIGHT_MEMORY
else ifeq ($(LEVEL),cpc_compact)
override CPC_WEIGHT_MEMORY :=
unexport CPC_WEIGHT_MEMORY
LAYOUT_DIR = build/cpc_compact
SYNTH_DIR = build/synth_compact
SCAN_DIR = build/owncheck/scan_compact
LAYOUT_GRADE = cpc
# The derivative's own netlist. Set here, because a make that calls this one
# exports the full-size layout's LAYOUT_NETLIST, which would otherwise win.
LAYOUT_NETLIST = $(SYNTH_NETLIST)
# the layout settings that differ from the full-size layout's
export LAYOUT_VARIANT = compact
# constraint views: func at its one grade, and shift
VIEW_SDCS = cpc_func.sdc cpc_shift.sdc
CLOCK_INSERTION = runs/clock-insertion-1.9-compact.tsv
PORT_OFFSETS = runs/port-offsets-1.9-compact.tsv
PUBLISHED_PINS = runs/pins-1.4-compact.tsv
EARLY_OUT = build/signoff/early_compact
POWER_TABLE = build/signoff/cpc_compact/power/instances.tsv
POWER_TSV = build/power_compact.tsv
else ifeq ($(LEVEL),cpc_w256)
DESIGN_FILE = design_w256.json
LAYOUT_DIR = build/cpc_w256
SYNTH_DIR = build/synth_w256
SCAN_DIR = build/owncheck/scan_w256
XCHECK_DIR = build/xcheck_w256
LAYOUT_GRADE = cpc
LAYOUT_NETLIST = $(SYNTH_NETLIST)
# the new macro's views, derate and grid, in constraints, synthesis and layout
export CPC_WEIGHT_MEMORY = 256x256
export LAYOUT_VARIANT = w256
# the compact derivative's pin places: the full-size layout's order spread
# over the same outline
PIN_TABLE = runs/pins-1.4-compact.tsv
VIEW_SDCS = cpc_func.sdc cpc_shift.sdc
CLOCK_INSERTION = runs/clock-insertion-1.9-w256.tsv
PORT_OFFSETS = runs/port-offsets-1.9-w256.tsv
PUBLISHED_PINS = runs/pins-1.6-w256.tsv
EARLY_OUT = build/signoff/early_w256
POWER_TABLE = build/signoff/cpc_w256/power/instances.tsv
POWER_TSV = build/power_w256.tsv
else
$(error LEVEL is cpc, cpc_compact or cpc_w256, not $(LEVEL))
endif

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
