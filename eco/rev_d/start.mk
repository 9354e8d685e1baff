# ==============================================================================
# start.mk - revision D's start against released revision C
# ==============================================================================

# The digest file holds the sums of revision C's final netlist and DEF as
# released, and a digest of every GDS layer below the metal stack. The ECO
# must start from a rebuild that matches all of them, because a tool or kit
# change could move a cell, fill cell or macro view without any error.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
START_CHECK    := eco/rev_d/start_check.py
START_DIGESTS  := eco/rev_d/start_digests.txt
START_SCRIPTS  := $(START_CHECK) eco/rev_d/layer_digest.py
START_FILES    := $(ECO_C)/12_final.def $(ECO_C)/12_final.v $(ECO_C)/12_final.gds $(START_DIGESTS) $(START_SCRIPTS)
START_VIEWS    := --def $(ECO_C)/12_final.def --netlist $(ECO_C)/12_final.v --gds $(ECO_C)/12_final.gds
START_BAD      := $(ECO_D)/start_bad

KLAYOUT_PYTHON_CHECK = @$(KLAYOUT_PYTHON) -c 'import klayout.db' 2> /dev/null || \
    { echo "$(KLAYOUT_PYTHON) cannot import klayout.db, set KLAYOUT_PYTHON"; exit 1; }

# ------------------------------------------------------------------------------
# Start check
# ------------------------------------------------------------------------------
$(ECO_D)/start.pass: $(START_FILES)
	$(KLAYOUT_PYTHON_CHECK)
	@mkdir -p $(ECO_D)/logs
	$(KLAYOUT_PYTHON) $(START_CHECK) check --digests $(START_DIGESTS) $(START_VIEWS) \
	    > $(ECO_D)/logs/start_check.log 2>&1 || { cat $(ECO_D)/logs/start_check.log; exit 1; }
	@tail -n 1 $(ECO_D)/logs/start_check.log
	@touch $@

.PHONY: eco_d_start_check
eco_d_start_check: $(ECO_D)/start.pass

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# Each case alters a copy of the digest file and runs the check on the same
# views. A case passes only when the check exits non-zero with exactly one
# FAIL line, and that line gives the expected reason.
START_BAD_CASES := layer_digest netlist_sum unlisted_layer

start_bad_edit_layer_digest   = $$1 == "layer" && $$2 == "1/0" { gsub(/[0-9a-f]/, "0", $$3) } { print }
start_bad_edit_netlist_sum    = $$1 == "sha256" && $$2 == "netlist" { gsub(/[0-9a-f]/, "0", $$3) } { print }
start_bad_edit_unlisted_layer = !($$1 == "layer" && $$2 == "189/4")

start_bad_fail_layer_digest   = ^FAIL layer 1/0 .* digest [0-9a-f]*, expected 0000000000000000
start_bad_fail_netlist_sum    = ^FAIL sha256 netlist .*, expected 0000000000000000
start_bad_fail_unlisted_layer = ^FAIL layer 189/4 .* not listed in the digest file

.PHONY: eco_d_start_bad
eco_d_start_bad: $(START_FILES)
	$(KLAYOUT_PYTHON_CHECK)
	@mkdir -p $(START_BAD)
	@for case in $(START_BAD_CASES); do \
	    case $$case in \
	        layer_digest)   edit='$(start_bad_edit_layer_digest)';   reason='$(start_bad_fail_layer_digest)' ;; \
	        netlist_sum)    edit='$(start_bad_edit_netlist_sum)';    reason='$(start_bad_fail_netlist_sum)' ;; \
	        unlisted_layer) edit='$(start_bad_edit_unlisted_layer)'; reason='$(start_bad_fail_unlisted_layer)' ;; \
	    esac; \
	    awk "$$edit" $(START_DIGESTS) > $(START_BAD)/$$case.txt; \
	    if cmp -s $(START_DIGESTS) $(START_BAD)/$$case.txt; then \
	        echo "eco_d_start_bad: the $$case edit left the digest file as it was"; exit 1; \
	    fi; \
	    if $(KLAYOUT_PYTHON) $(START_CHECK) check --digests $(START_BAD)/$$case.txt $(START_VIEWS) \
	            > $(START_BAD)/$$case.log 2>&1; then \
	        echo "eco_d_start_bad: the check passed the $$case case"; exit 1; \
	    fi; \
	    if [ "$$(grep -c '^FAIL' $(START_BAD)/$$case.log)" -ne 1 ] || ! grep -q "$$reason" $(START_BAD)/$$case.log; then \
	        echo "eco_d_start_bad: the $$case case failed for another reason"; cat $(START_BAD)/$$case.log; exit 1; \
	    fi; \
	    echo "$$case: $$(grep '^FAIL' $(START_BAD)/$$case.log)"; \
	done
