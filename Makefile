SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/layout.mk

PLACED_DEF = $(LAYOUT_DIR)/9_detail_place.def

.PHONY: synth floorplan place early check bench ci signoff views clean

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/4_taps.odb

place: $(LAYOUT_DIR)/9_detail_place.odb

early: $(LAYOUT_DIR)/9_detail_place.odb
	signoff run signoff/cpc.toml --early $(PLACED_DEF)

check: layout-check slice-check

bench:
	signoff run signoff/cpc.toml --only lock,design,bench

ci: bench place check early eqcheck

signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	signoff run signoff/cpc.toml

views: $(VIEWS)
	@test -n "$(VIEWS)" || { echo "no hand-off views are defined"; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(LAYOUT_DIR) build/signoff
