FORMAL_DIR ?= build/formal
FORMAL_PROOFS :=
FORMAL_BREAKS :=

include $(sort $(wildcard formal/*/proofs.mk))

.PHONY: formal formal-proofs formal-breaks

# every proof must pass on the RTL, and every one must fail on its broken copy
formal: formal-proofs formal-breaks

formal-proofs: $(FORMAL_PROOFS)
	@test -n "$(FORMAL_PROOFS)" || { echo "formal: no proofs are defined"; exit 1; }

formal-breaks: $(FORMAL_BREAKS)
	@test -n "$(FORMAL_BREAKS)" || { echo "formal: no broken copies are defined"; exit 1; }
