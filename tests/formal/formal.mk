# ==============================================================================
# formal.mk - proofs of the surviving multiplier mutant
# ==============================================================================

PYTHON       ?= python3
SBY          ?= sby
INJECT_JOBS  ?= 4
FORMAL_WORK  := build/formal/mutant14

export SBY PYTHON

# ------------------------------------------------------------------------------
# Mutant 14
# ------------------------------------------------------------------------------
# The injection model must show no change for a constant in every group, and
# the same model run on a random half of the groups must fail.
.PHONY: proof_mutant14 inject_mutant14 inject_mutant14_bad formal_mutant14
proof_mutant14: inject_mutant14 inject_mutant14_bad formal_mutant14

inject_mutant14:
	$(PYTHON) -m model inject --jobs $(INJECT_JOBS)

inject_mutant14_bad:
	@mkdir -p $(FORMAL_WORK)
	@if $(PYTHON) -m model inject --jobs $(INJECT_JOBS) --groups half > $(FORMAL_WORK)/inject_half.log 2>&1; then \
	    echo "model inject passed with a random half of the groups"; exit 1; \
	fi
	@grep -q '^FAIL mutant_unit  slot 1 unit 0, every pass: bits \[0, 1' $(FORMAL_WORK)/inject_half.log || \
	    { echo "model inject failed, but not on the injected unit"; tail -n 5 $(FORMAL_WORK)/inject_half.log; exit 1; }
	@grep -E '^(FAIL|model inject)' $(FORMAL_WORK)/inject_half.log
	@echo "model inject rejects an injection into a random half of the groups"

formal_mutant14:
	bash tests/formal/run_mutant14.sh
