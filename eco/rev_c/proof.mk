# ==============================================================================
# proof.mk - revision C status handshake proofs
# ==============================================================================
# Included from eco/rev_c.mk, after ECO_C_SRC is set.

PYTHON ?= python3
SBY    ?= sby

.PHONY: proof_hs_sync_c
proof_hs_sync_c: $(ECO_C_SRC)/applied
	ECO_C_SRC=$(ECO_C_SRC) SBY=$(SBY) PYTHON=$(PYTHON) bash eco/rev_c/hs_sync_c_run.sh
