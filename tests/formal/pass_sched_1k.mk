# ==============================================================================
# pass_sched_1k.mk - eight-macro scheduler proof behind mutant 2
# ==============================================================================
# Included after eight_macro/eight_macro.mk, which sets EIGHT_SRC.

PYTHON ?= python3
SBY    ?= sby

.PHONY: proof_pass_sched_1k
proof_pass_sched_1k: $(EIGHT_SRC)/applied
	EIGHT_SRC=$(EIGHT_SRC) SBY=$(SBY) PYTHON=$(PYTHON) bash tests/formal/pass_sched_1k_run.sh
