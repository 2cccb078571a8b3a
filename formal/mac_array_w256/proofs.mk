MAC_ARRAY_W256_FORMAL = $(FORMAL_DIR)/mac_array_w256
MAC_ARRAY_W256_RTL = rtl/w256/cpc_weight_map.sv rtl/w256/cpc_sequencer.sv

# The select rules and their check are taken from formal/mac_array unchanged,
# so that the array assumes exactly what is proved here.
MAC_ARRAY_W256_CHECKS = formal/mac_array/select_rules.sv formal/mac_array/sequencer_props.sv

# $(1) run folder, $(2) task, $(3) patches, $(4) status that passes,
# $(5) select rule that must fail
# Only the first word of sby's status file decides, so a time-out, an error
# or a missing file fails the target. The rules carry no names, so a broken
# copy is matched by the source line of the rule's assertion.
define mac_array_w256_sby
	rm -rf $(MAC_ARRAY_W256_FORMAL)/$(1)
	mkdir -p $(MAC_ARRAY_W256_FORMAL)/$(1)/rtl/w256
	cp $(MAC_ARRAY_W256_CHECKS) formal/mac_array_w256/sequencer.sby $(MAC_ARRAY_W256_FORMAL)/$(1)
	cp $(MAC_ARRAY_W256_RTL) $(MAC_ARRAY_W256_FORMAL)/$(1)/rtl/w256
	for patch in $(3); do patch -p1 --batch --fuzz=0 --quiet -d $(MAC_ARRAY_W256_FORMAL)/$(1) -i $(CURDIR)/$$patch; done
	cd $(MAC_ARRAY_W256_FORMAL)/$(1) && { timeout 400 sby -j 2 -f sequencer.sby $(2) > sby.log 2>&1 || true; }
	grep -h -e "summary: " -e "DONE" $(MAC_ARRAY_W256_FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
	status=$$(head -n 1 $(MAC_ARRAY_W256_FORMAL)/$(1)/sequencer_$(2)/status 2>/dev/null | cut -d ' ' -f 1 || true); \
	  echo "$(1): $${status:-no status}" > $(MAC_ARRAY_W256_FORMAL)/$(1)/result; \
	  test "$$status" = "$(4)" || { echo "$(1): sby status '$${status:-none}', $(4) expected"; exit 1; }
	$(if $(5),cd $(MAC_ARRAY_W256_FORMAL)/$(1) && line=$$(grep -n -E 'assert \($(5)\);' select_rules.sv | cut -d ':' -f 1); \
	  test "$$(echo "$$line" | wc -w)" = 1 && grep -q "failed assertion .* at select_rules.sv:$$line\." sby.log \
	  || { echo "$(1): rule $(5) did not fail"; exit 1; })
endef

FORMAL_PROOFS += formal-mac-array-w256-select formal-mac-array-w256-select-cover
FORMAL_BREAKS += formal-mac-array-w256-break-chain formal-mac-array-w256-break-final formal-mac-array-w256-break-gap

.PHONY: formal-mac-array-w256-select formal-mac-array-w256-select-cover formal-mac-array-w256-break-chain \
  formal-mac-array-w256-break-final formal-mac-array-w256-break-gap

# select rules of the one-weight-memory sequencer that the array assumes
formal-mac-array-w256-select:
	$(call mac_array_w256_sby,select,prove,,PASS)

formal-mac-array-w256-select-cover:
	$(call mac_array_w256_sby,select_cover,cover,,PASS)

# pass loaded every cycle, so a last slot's pixels change pass
formal-mac-array-w256-break-chain:
	$(call mac_array_w256_sby,break_chain,break,formal/mac_array_w256/break_sequencer.patch,FAIL,chain_kept)

# the final pixel of an L1 to L3 slot flagged at pixel 0
formal-mac-array-w256-break-final:
	$(call mac_array_w256_sby,break_final,break,formal/mac_array_w256/break_final.patch,FAIL,final_late)

# two channels in L1, so last slots come eight cycles apart
formal-mac-array-w256-break-gap:
	$(call mac_array_w256_sby,break_gap,break,formal/mac_array_w256/break_gap.patch,FAIL,gap_kept)
