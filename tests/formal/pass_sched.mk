# ==============================================================================
# pass_sched.mk - scheduler proofs behind mutants 1 and 28
# ==============================================================================

PYTHON ?= python3
SBY    ?= sby

export SBY PYTHON

.PHONY: proof_pass_sched
proof_pass_sched:
	bash tests/formal/pass_sched_run.sh

# A counterexample from reset for the pass 0 hold, about 17 minutes
.PHONY: proof_pass_sched_deep
proof_pass_sched_deep:
	bash tests/formal/pass_sched_run.sh --deep
