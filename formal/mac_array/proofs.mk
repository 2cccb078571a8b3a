MAC_ARRAY_FORMAL = $(FORMAL_DIR)/mac_array
MAC_ARRAY_RTL = rtl/cpc_clock_gate.sv rtl/cpc_mac_column.sv rtl/cpc_mac_array.sv rtl/cpc_sequencer.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv

# $(1) run folder, $(2) sby file, $(3) task, $(4) patches, $(5) status that passes
# The unit's sources are copied and patched in the run folder, and only the
# first word of sby's status file decides, so a time-out, an error or a
# missing file fails the target.
define mac_array_sby
	rm -rf $(MAC_ARRAY_FORMAL)/$(1)
	mkdir -p $(MAC_ARRAY_FORMAL)/$(1)/rtl
	cp formal/mac_array/*.sv formal/mac_array/*.sby $(MAC_ARRAY_FORMAL)/$(1)
	cp $(MAC_ARRAY_RTL) $(MAC_ARRAY_FORMAL)/$(1)/rtl
	for patch in $(4); do patch -p1 --batch --fuzz=0 --quiet -d $(MAC_ARRAY_FORMAL)/$(1) -i $(CURDIR)/$$patch; done
	cd $(MAC_ARRAY_FORMAL)/$(1) && { timeout 900 sby -j 2 -f $(2).sby $(3) > sby.log 2>&1 || true; }
	grep -h -e "summary: " -e "DONE" $(MAC_ARRAY_FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
	status=$$(head -n 1 $(MAC_ARRAY_FORMAL)/$(1)/$(2)_$(3)/status 2>/dev/null | cut -d ' ' -f 1 || true); \
	  echo "$(1): $${status:-no status}" > $(MAC_ARRAY_FORMAL)/$(1)/result; \
	  test "$$status" = "$(5)" || { echo "$(1): sby status '$$status', $(5) expected"; exit 1; }
endef

FORMAL_PROOFS += formal-mac-array formal-mac-array-mutant formal-mac-array-cover \
  formal-mac-array-select formal-mac-array-select-cover
FORMAL_BREAKS += formal-mac-array-break formal-mac-array-mutant-break formal-mac-array-select-break

.PHONY: formal-mac-array formal-mac-array-mutant formal-mac-array-cover formal-mac-array-select \
  formal-mac-array-select-cover formal-mac-array-break formal-mac-array-mutant-break formal-mac-array-select-break

# pass index of the array, clean and with mutant 8
formal-mac-array:
	$(call mac_array_sby,clean,mac_array,clean,,PASS)

formal-mac-array-mutant:
	$(call mac_array_sby,mutant,mac_array,mutant,formal/mac_array/mutant.patch,PASS)

formal-mac-array-cover:
	$(call mac_array_sby,cover,mac_array,cover,,PASS)

formal-mac-array-break:
	$(call mac_array_sby,clean_break,mac_array,clean_break,formal/mac_array/break_array.patch,FAIL)

formal-mac-array-mutant-break:
	$(call mac_array_sby,mutant_break,mac_array,mutant_break,formal/mac_array/mutant.patch formal/mac_array/break_mutant.patch,FAIL)

# the sequencer's select rules that the array assumes
formal-mac-array-select:
	$(call mac_array_sby,select,sequencer,prove,,PASS)

formal-mac-array-select-cover:
	$(call mac_array_sby,select_cover,sequencer,cover,,PASS)

formal-mac-array-select-break:
	$(call mac_array_sby,select_break,sequencer,break,formal/mac_array/break_sequencer.patch,FAIL)
