SEQUENCER_FORMAL = $(FORMAL_DIR)/sequencer
SEQUENCER_RTL = rtl/cpc_sequencer.sv rtl/cpc_window.sv

# $(1) run folder, $(2) task, $(3) patches, $(4) status that passes,
# $(5) assertion that must fail
# Only the first word of sby's status file decides, so a time-out, an error
# or a missing file fails the target. A broken copy must also fail on the
# assertion that its patch aims at.
define sequencer_sby
	rm -rf $(SEQUENCER_FORMAL)/$(1)
	mkdir -p $(SEQUENCER_FORMAL)/$(1)/rtl
	cp formal/sequencer/schedule.sv formal/sequencer/schedule.sby $(SEQUENCER_FORMAL)/$(1)
	cp $(SEQUENCER_RTL) $(SEQUENCER_FORMAL)/$(1)/rtl
	for patch in $(3); do patch -p1 --batch --fuzz=0 --quiet -d $(SEQUENCER_FORMAL)/$(1) -i $(CURDIR)/$$patch; done
	cd $(SEQUENCER_FORMAL)/$(1) && { timeout 400 sby -j 2 -f schedule.sby $(2) > sby.log 2>&1 || true; }
	grep -h -e "summary: " -e "DONE" $(SEQUENCER_FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
	status=$$(head -n 1 $(SEQUENCER_FORMAL)/$(1)/schedule_$(2)/status 2>/dev/null | cut -d ' ' -f 1 || true); \
	  echo "$(1): $${status:-no status}" > $(SEQUENCER_FORMAL)/$(1)/result; \
	  test "$$status" = "$(4)" || { echo "$(1): sby status '$${status:-none}', $(4) expected"; exit 1; }
	$(if $(5),grep -q "failed assertion sequencer_schedule\.$(5) " $(SEQUENCER_FORMAL)/$(1)/sby.log \
	  || { echo "$(1): assertion $(5) did not fail"; exit 1; })
endef

FORMAL_PROOFS += formal-sequencer formal-sequencer-mutant formal-sequencer-cover
FORMAL_BREAKS += formal-sequencer-break-arrival formal-sequencer-break-kept formal-sequencer-mutant-break

.PHONY: formal-sequencer formal-sequencer-mutant formal-sequencer-cover formal-sequencer-break-arrival \
  formal-sequencer-break-kept formal-sequencer-mutant-break

# footprint store bounds, clean and with mutant 92
formal-sequencer:
	$(call sequencer_sby,clean,prove,,PASS)

formal-sequencer-mutant:
	$(call sequencer_sby,mutant,prove,formal/sequencer/mutant.patch,PASS)

formal-sequencer-cover:
	$(call sequencer_sby,cover,cover,,PASS)

# L1 rows read five cycles late, so they reach the store after pixel 0
formal-sequencer-break-arrival:
	$(call sequencer_sby,break_arrival,prove,formal/sequencer/break-arrival.patch,FAIL,arrived)

# one half for every slot, so the next slot overwrites words still in use
formal-sequencer-break-kept:
	$(call sequencer_sby,break_kept,prove,formal/sequencer/break-kept.patch,FAIL,kept)

formal-sequencer-mutant-break:
	$(call sequencer_sby,mutant_break,prove,formal/sequencer/mutant.patch formal/sequencer/break-kept.patch,FAIL,kept)
