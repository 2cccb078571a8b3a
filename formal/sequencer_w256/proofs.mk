SEQUENCER_W256_FORMAL = $(FORMAL_DIR)/sequencer_w256
SEQUENCER_W256_RTL = rtl/w256/cpc_weight_map.sv rtl/w256/cpc_sequencer.sv rtl/w256/cpc_window.sv

# $(1) run folder, $(2) task, $(3) patches, $(4) status that passes,
# $(5) assertion that must fail
# Only the first word of sby's status file decides, so a time-out, an error
# or a missing file fails the target. A broken copy must also fail on the
# assertion that its patch aims at.
define sequencer_w256_sby
	rm -rf $(SEQUENCER_W256_FORMAL)/$(1)
	mkdir -p $(SEQUENCER_W256_FORMAL)/$(1)/rtl/w256
	cp formal/sequencer_w256/schedule.sv formal/sequencer_w256/schedule.sby $(SEQUENCER_W256_FORMAL)/$(1)
	cp $(SEQUENCER_W256_RTL) $(SEQUENCER_W256_FORMAL)/$(1)/rtl/w256
	for patch in $(3); do patch -p1 --batch --fuzz=0 --quiet -d $(SEQUENCER_W256_FORMAL)/$(1) -i $(CURDIR)/$$patch; done
	cd $(SEQUENCER_W256_FORMAL)/$(1) && { timeout 400 sby -j 2 -f schedule.sby $(2) > sby.log 2>&1 || true; }
	grep -h -e "summary: " -e "DONE" $(SEQUENCER_W256_FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
	status=$$(head -n 1 $(SEQUENCER_W256_FORMAL)/$(1)/schedule_$(2)/status 2>/dev/null | cut -d ' ' -f 1 || true); \
	  echo "$(1): $${status:-no status}" > $(SEQUENCER_W256_FORMAL)/$(1)/result; \
	  test "$$status" = "$(4)" || { echo "$(1): sby status '$${status:-none}', $(4) expected"; exit 1; }
	$(if $(5),grep -q "failed assertion sequencer_schedule\.$(5) " $(SEQUENCER_W256_FORMAL)/$(1)/sby.log \
	  || { echo "$(1): assertion $(5) did not fail"; exit 1; })
endef

FORMAL_PROOFS += formal-sequencer-w256 formal-sequencer-w256-mutant formal-sequencer-w256-cover
FORMAL_BREAKS += formal-sequencer-w256-break-arrival formal-sequencer-w256-break-kept \
  formal-sequencer-w256-mutant-break

.PHONY: formal-sequencer-w256 formal-sequencer-w256-mutant formal-sequencer-w256-cover \
  formal-sequencer-w256-break-arrival formal-sequencer-w256-break-kept formal-sequencer-w256-mutant-break

# footprint store bounds of the one-weight-memory sequencer, clean and with
# its mutant 92
formal-sequencer-w256:
	$(call sequencer_w256_sby,clean,prove,,PASS)

formal-sequencer-w256-mutant:
	$(call sequencer_w256_sby,mutant,prove,formal/sequencer_w256/mutant.patch,PASS)

formal-sequencer-w256-cover:
	$(call sequencer_w256_sby,cover,cover,,PASS)

# L1 rows read five cycles late, so they reach the store after pixel 0
formal-sequencer-w256-break-arrival:
	$(call sequencer_w256_sby,break_arrival,prove,formal/sequencer_w256/break-arrival.patch,FAIL,arrived)

# one half for every slot, so the next slot overwrites words still in use
formal-sequencer-w256-break-kept:
	$(call sequencer_w256_sby,break_kept,prove,formal/sequencer_w256/break-kept.patch,FAIL,kept)

formal-sequencer-w256-mutant-break:
	$(call sequencer_w256_sby,mutant_break,prove,formal/sequencer_w256/mutant.patch formal/sequencer_w256/break-kept.patch,FAIL,kept)
