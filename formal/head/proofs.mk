HEAD_FORMAL = $(FORMAL_DIR)/head
HEAD_PROOFS = head_layer mac_array_layer head_busy mac_array_write sequencer_head
HEAD_SOURCES = $(wildcard formal/head/*.sv) $(wildcard rtl/*.sv) tb/models/ICGx1_ASAP7_75t_L.sv
HEAD_TIMEOUT ?= 300

# $(call head_run,RUN,PROOF,TASK,PATCH,STATUS): one task of the proof on a
# copy of the sources with the patch applied, passed only when sby ends on
# exactly STATUS
define head_run
	rm -rf $(HEAD_FORMAL)/$(1) $@
	mkdir -p $(HEAD_FORMAL)/$(1)/rtl $(HEAD_FORMAL)/$(1)/tb/models
	cp rtl/*.sv $(HEAD_FORMAL)/$(1)/rtl/
	cp tb/models/ICGx1_ASAP7_75t_L.sv $(HEAD_FORMAL)/$(1)/tb/models/
	cp formal/head/*.sv formal/head/$(2).sby $(HEAD_FORMAL)/$(1)/
	$(if $(4),patch -d $(HEAD_FORMAL)/$(1) -p1 -F0 --no-backup-if-mismatch < formal/head/$(4).patch)
	@cd $(HEAD_FORMAL)/$(1); \
	start=$$(date +%s); \
	timeout $(HEAD_TIMEOUT) sby -f $(2).sby $(3) > sby.log 2>&1 && rc=0 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$( { head -n 1 $(2)_$(3)/status 2>/dev/null || true; } | cut -d ' ' -f 1); \
	depth=$$(sed -n 's/^$(3): depth //p' $(2).sby); \
	echo "$(1): $(2) $(3) $${status:-none} at depth $$depth in $$seconds s (sby exit $$rc)"; \
	if [ "$$status" = "$(5)" ] && grep -q "DONE ($(5), rc=$$rc)" sby.log; then \
	  echo "$(1) $(2) $(3) $(5) depth $$depth seconds $$seconds" > ../$(notdir $@); \
	else \
	  grep -E "failed|unreached|DONE|ERROR" sby.log | tail -n 5 || true; exit 1; \
	fi
endef

HEAD_PROVED = $(HEAD_PROOFS:%=$(HEAD_FORMAL)/%.proved)
HEAD_COVERED = $(HEAD_PROOFS:%=$(HEAD_FORMAL)/%.covered)
HEAD_BROKEN = $(HEAD_PROOFS:%=$(HEAD_FORMAL)/break_%.failed)

$(HEAD_PROVED): $(HEAD_FORMAL)/%.proved: formal/head/%.sby $(HEAD_SOURCES)
	$(call head_run,$*,$*,prove,,PASS)

# the assumptions leave the traffic that the proofs are about
$(HEAD_COVERED): $(HEAD_FORMAL)/%.covered: formal/head/%.sby $(HEAD_SOURCES)
	$(call head_run,$*_cover,$*,cover,,PASS)

# both mutants keep the property that makes their term redundant
$(HEAD_FORMAL)/mutant98.proved: formal/head/head_busy.sby formal/head/mutant98.patch $(HEAD_SOURCES)
	$(call head_run,mutant98,head_busy,prove,mutant98,PASS)

$(HEAD_FORMAL)/mutant91.proved: formal/head/head_layer.sby formal/head/mutant91.patch $(HEAD_SOURCES)
	$(call head_run,mutant91,head_layer,prove,mutant91,PASS)

$(HEAD_BROKEN): $(HEAD_FORMAL)/break_%.failed: formal/head/%.sby formal/head/break_%.patch $(HEAD_SOURCES)
	$(call head_run,break_$*,$*,prove,break_$*,FAIL)

FORMAL_PROOFS += $(HEAD_PROVED) $(HEAD_COVERED) $(HEAD_FORMAL)/mutant98.proved $(HEAD_FORMAL)/mutant91.proved
FORMAL_BREAKS += $(HEAD_BROKEN)
