# ==============================================================================
# hs_sync.mk - proofs of the clock-crossing handshake
# ==============================================================================

PYTHON ?= python3
SBY    ?= sby

export SBY PYTHON

.PHONY: proof_hs_sync
proof_hs_sync:
	bash tests/formal/hs_sync_run.sh
