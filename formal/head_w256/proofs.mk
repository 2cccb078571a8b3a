HEAD_W256_FORMAL = $(FORMAL_DIR)/head_w256
HEAD_W256_RTL = rtl/w256/cpc_weight_map.sv rtl/w256/cpc_sequencer.sv

# The rules and the check are taken from formal/head unchanged, so that the
# head unit and the MAC array assume exactly what is proved here.
HEAD_W256_CHECKS = formal/head/array_write_model.sv formal/head/select_rules.sv formal/head/array_busy_rule.sv \
  formal/head/head_tile_rules.sv formal/head/sequencer_head_check.sv

# $(1) run folder, $(2) task, $(3) patches, $(4) status that passes,
# $(5) file and $(6) expression of the assertion that must fail
# Only the first word of sby's status file decides, so a time-out, an error
# or a missing file fails the target. The assertions carry no names, so a
# broken copy is matched by the source line of its assertion.
define head_w256_sby
	rm -rf $(HEAD_W256_FORMAL)/$(1)
	mkdir -p $(HEAD_W256_FORMAL)/$(1)/rtl/w256
	cp $(HEAD_W256_CHECKS) formal/head_w256/sequencer_head.sby $(HEAD_W256_FORMAL)/$(1)
	cp $(HEAD_W256_RTL) $(HEAD_W256_FORMAL)/$(1)/rtl/w256
	for patch in $(3); do patch -p1 --batch --fuzz=0 --quiet -d $(HEAD_W256_FORMAL)/$(1) -i $(CURDIR)/$$patch; done
	cd $(HEAD_W256_FORMAL)/$(1) && { timeout 300 sby -j 2 -f sequencer_head.sby $(2) > sby.log 2>&1 || true; }
	grep -h -e "summary: " -e "DONE" $(HEAD_W256_FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
	status=$$(head -n 1 $(HEAD_W256_FORMAL)/$(1)/sequencer_head_$(2)/status 2>/dev/null | cut -d ' ' -f 1 || true); \
	  echo "$(1): $${status:-no status}" > $(HEAD_W256_FORMAL)/$(1)/result; \
	  test "$$status" = "$(4)" || { echo "$(1): sby status '$${status:-none}', $(4) expected"; exit 1; }
	$(if $(6),cd $(HEAD_W256_FORMAL)/$(1) && line=$$(grep -n -E 'assert \($(6)[ )]' $(5) | cut -d ':' -f 1); \
	  test "$$(echo "$$line" | wc -w)" = 1 && grep -q "failed assertion .* at $(5):$$line\." sby.log \
	  || { echo "$(1): assertion $(6) in $(5) did not fail"; exit 1; })
endef

FORMAL_PROOFS += formal-head-w256-sequencer formal-head-w256-sequencer-cover
FORMAL_BREAKS += formal-head-w256-break-tile-start formal-head-w256-break-tile-room \
  formal-head-w256-break-scheduled formal-head-w256-break-final

.PHONY: formal-head-w256-sequencer formal-head-w256-sequencer-cover formal-head-w256-break-tile-start \
  formal-head-w256-break-tile-room formal-head-w256-break-scheduled formal-head-w256-break-final

# head unit's input rules on the one-weight-memory sequencer
formal-head-w256-sequencer:
	$(call head_w256_sby,sequencer,prove,,PASS)

formal-head-w256-sequencer-cover:
	$(call head_w256_sby,sequencer_cover,cover,,PASS)

# tile starts in L1 too, which the tile accounting does not allow
formal-head-w256-break-tile-start:
	$(call head_w256_sby,break_tile_start,break,formal/head_w256/break_sequencer_head.patch,FAIL,sequencer_head_check.sv,tile_start_q)

# The CTU starts at L2, so that a tile start falls within the bound, and the
# start no longer waits for the head unit's room.
formal-head-w256-break-tile-room:
	$(call head_w256_sby,break_tile_room,break,formal/head_w256/break_tile_room.patch,FAIL,head_tile_rules.sv,credited)

# columns scheduled from the select stage alone, a cycle late for pixel 0
formal-head-w256-break-scheduled:
	$(call head_w256_sby,break_scheduled,break,formal/head_w256/break_scheduled.patch,FAIL,select_rules.sv,scheduled)

# the final pixel of an L1 to L3 slot flagged at pixel 0
formal-head-w256-break-final:
	$(call head_w256_sby,break_final,break,formal/head_w256/break_final.patch,FAIL,select_rules.sv,ended)
