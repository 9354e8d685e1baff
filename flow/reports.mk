# ==============================================================================
# reports.mk - worst paths and timing exceptions of a sign-off run
# ==============================================================================

SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/marcy_syn
ROUTED_ODB      ?= $(BUILD)/12_final.odb
ROUTED_SPEF     ?= $(BUILD)/12_final.spef
TIMING_REPORTS  ?= $(BUILD)/reports/timing
EXCEPTIONS_RUN  ?= run 05

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Sign-off reports the five worst paths of each path group only. The endpoints
# that lead other endpoint families get their own path reports from the
# routed database, read with the sign-off's parasitics of the same corner.
PATH_CASES := func:slow:setup shift:slow:setup func:fast:hold shift:fast:hold
PATHS_SUMMARY_FLAGS ?=

.PHONY: paths paths_bad
paths:
	@mkdir -p $(TIMING_REPORTS)/paths
	$(PYTHON) scripts/path_summary.py $(SIGNOFF_REPORTS) --missing $(TIMING_REPORTS)/paths/missing.tsv \
	    --output $(TIMING_REPORTS)/paths_signoff.rst
	@for case in $(PATH_CASES); do \
	    mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; side=$${rest#*:}; \
	    spef=$$(ls $(SIGNOFF_REPORTS)/parasitics/$${corner}_*.spef) || exit 1; \
	    sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SIDE=$$side PATHS_ODB=$(ROUTED_ODB) \
	    PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_LIST=$(TIMING_REPORTS)/paths/missing.tsv \
	    PATHS_OUT=$(TIMING_REPORTS)/paths/$${mode}_$${corner}_$${side}.rpt \
	    $(PNR_RUN) scripts/endpoint_paths.tcl > $(TIMING_REPORTS)/paths/$${mode}_$${corner}_$${side}.log 2>&1 || \
	        { tail -n 20 $(TIMING_REPORTS)/paths/$${mode}_$${corner}_$${side}.log; exit 1; }; \
	    tail -n 1 $(TIMING_REPORTS)/paths/$${mode}_$${corner}_$${side}.log; \
	done
	$(PYTHON) scripts/path_summary.py $(SIGNOFF_REPORTS) --extra $(TIMING_REPORTS)/paths $(PATHS_SUMMARY_FLAGS) \
	    --output $(TIMING_REPORTS)/paths.rst
	@echo "paths: $(TIMING_REPORTS)/paths.rst"

# Each bad case must fail, and with the message of its expected.txt.
PATHS_BAD := tests/cases/paths_bad

paths_bad:
	@mkdir -p $(TIMING_REPORTS)
	@for case in unparsed missing; do \
	    if $(PYTHON) scripts/path_summary.py $(PATHS_BAD)/$$case > $(TIMING_REPORTS)/paths_bad_$$case.log 2>&1; then \
	        echo "path_summary passed $(PATHS_BAD)/$$case"; exit 1; \
	    fi; \
	    grep -qF -f $(PATHS_BAD)/$$case/expected.txt $(TIMING_REPORTS)/paths_bad_$$case.log || \
	        { echo "path_summary failed for another reason:"; cat $(TIMING_REPORTS)/paths_bad_$$case.log; exit 1; }; \
	    echo "path_summary rejects $(PATHS_BAD)/$$case"; \
	done

# ------------------------------------------------------------------------------
# Timing exceptions
# ------------------------------------------------------------------------------
EXCEPTION_COUNTS := $(TIMING_REPORTS)/exceptions_func.tsv $(TIMING_REPORTS)/exceptions_shift.tsv

define exception_counts
	EXCEPTION_MODE=$(1) EXCEPTION_SDC=$(2) EXCEPTION_OUT=$(TIMING_REPORTS)/exceptions_$(1).tsv \
	EXCEPTION_ODB=$(ROUTED_ODB) EXCEPTION_SPEF=$(ROUTED_SPEF) \
	$(PNR_RUN) scripts/exception_endpoints.tcl > $(TIMING_REPORTS)/exceptions_$(1).log 2>&1 || \
	    { tail -n 20 $(TIMING_REPORTS)/exceptions_$(1).log; exit 1; }
	@tail -n 1 $(TIMING_REPORTS)/exceptions_$(1).log
endef

.PHONY: exception_counts exceptions exceptions_check exceptions_bad
exception_counts:
	@mkdir -p $(TIMING_REPORTS)
	$(call exception_counts,func,$(SDC_FUNC))
	$(call exception_counts,shift,$(SDC_SHIFT))

EXCEPTIONS_TABLE = $(PYTHON) scripts/exceptions_table.py $(EXCEPTION_COUNTS) --sdc $(dir $(SDC_FUNC)) \
                   --run "$(EXCEPTIONS_RUN)" --report $(SIGNOFF_REPORTS)/report.json --spec doc/spec.rst

exceptions: exception_counts
	$(EXCEPTIONS_TABLE)

exceptions_check: exception_counts
	$(EXCEPTIONS_TABLE) --check

# A blanket false path must stop the count, and an exception without a
# comment must stop the table.
EXCEPTIONS_BAD := tests/cases/exceptions_bad

exceptions_bad:
	@mkdir -p $(TIMING_REPORTS)
	@if $(MAKE) --no-print-directory exception_counts SDC_FUNC=$(EXCEPTIONS_BAD)/blanket.sdc \
	        TIMING_REPORTS=$(TIMING_REPORTS)/exceptions_bad > $(TIMING_REPORTS)/exceptions_bad_count.log 2>&1; then \
	    echo "exception count passed $(EXCEPTIONS_BAD)/blanket.sdc"; exit 1; \
	fi
	@grep -qF "names no -from, -through or -to" $(TIMING_REPORTS)/exceptions_bad_count.log || \
	    { echo "exception count failed for another reason:"; cat $(TIMING_REPORTS)/exceptions_bad_count.log; exit 1; }
	@echo "exception count rejects $(EXCEPTIONS_BAD)/blanket.sdc"
	@if $(PYTHON) scripts/exceptions_table.py $(EXCEPTIONS_BAD)/counts.tsv --sdc $(EXCEPTIONS_BAD) --run test \
	        > $(TIMING_REPORTS)/exceptions_bad_table.log 2>&1; then \
	    echo "exceptions table passed $(EXCEPTIONS_BAD)/counts.tsv"; exit 1; \
	fi
	@grep -qF "no comment above the exception" $(TIMING_REPORTS)/exceptions_bad_table.log || \
	    { echo "exceptions table failed for another reason:"; cat $(TIMING_REPORTS)/exceptions_bad_table.log; exit 1; }
	@echo "exceptions table rejects $(EXCEPTIONS_BAD)/counts.tsv"
