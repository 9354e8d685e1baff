# ==============================================================================
# floorplan.mk - compact derivative floorplan check and its bad cases
# ==============================================================================
# Included after compact/compact.mk, whose folder, settings and plan source
# it takes.

COMPACT_FLOORPLAN_DEF        ?= $(COMPACT_BUILD)/12_final.def
COMPACT_ORDER_DEF            ?= $(COMPACT_PLAN_SOURCE)
COMPACT_FLOORPLAN_BAD        := tests/cases/floorplan_bad_compact
COMPACT_FLOORPLAN_BAD_SOURCE ?= $(COMPACT_BUILD)/8_place.def
COMPACT_FLOORPLAN_WORK       ?= $(COMPACT_BUILD)/floorplan_check

COMPACT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --compact \
    --settings $(FLOW_DIR)/settings.tcl $(COMPACT_SETTINGS) \
    --order-from $(COMPACT_ORDER_DEF) --spares spare_ --lef $(CELL_LEF) $(SRAM_LEFS)

# $(call compact_failures_match,FOLDER,NAME,EXPECTED) compares the failures of
# FOLDER/NAME.log with EXPECTED: every expected line once, and no other line.
compact_failures_match = \
    while IFS= read -r line; do \
        test "$$(grep -cxF -- "$$line" $(1)/$(2)_failures.txt)" = 1 || \
            { echo "check_floorplan did not fail once with: $$line"; cat $(1)/$(2).log; exit 1; }; \
    done < $(3); \
    test "$$(wc -l < $(1)/$(2)_failures.txt)" = "$$(wc -l < $(3))" || \
        { echo "check_floorplan failed for another reason too"; cat $(1)/$(2).log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# No prerequisites, so that a DEF that is already built is checked as it is.
# The names keep clear of compact_floorplan, the floorplan stage of the flow.
.PHONY: check_floorplan_compact check_floorplan_compact_place
check_floorplan_compact:
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FLOORPLAN_DEF)

# The base's pins are placed before its placement stage and never move, so
# its placed DEF gives the order where no routed base exists (CI).
check_floorplan_compact_place:
	$(MAKE) --no-print-directory check_floorplan_compact COMPACT_FLOORPLAN_DEF=$(COMPACT_BUILD)/8_place.def \
	    COMPACT_ORDER_DEF=$(BUILD)/8_place.def

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# The outline of the bad settings is too large and too wide. No layout is read.
.PHONY: test_check_floorplan_compact compact_floorplan_bad
test_check_floorplan_compact:
	@mkdir -p $(COMPACT_FLOORPLAN_WORK)
	@if $(PYTHON) scripts/check_floorplan.py --compact --settings $(FLOW_DIR)/settings.tcl $(COMPACT_SETTINGS) \
	        $(COMPACT_FLOORPLAN_BAD)/settings.tcl > $(COMPACT_FLOORPLAN_WORK)/outline_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad compact outline"; exit 1; \
	fi
	@grep "^FAIL" $(COMPACT_FLOORPLAN_WORK)/outline_bad.log > $(COMPACT_FLOORPLAN_WORK)/outline_bad_failures.txt || true
	@$(call compact_failures_match,$(COMPACT_FLOORPLAN_WORK),outline_bad,$(COMPACT_FLOORPLAN_BAD)/expected.txt)
	@echo "check_floorplan rejects the outline of $(COMPACT_FLOORPLAN_BAD)"

# The layout may fail on its own, so only the failures that the three faults
# add to those of the source layout are compared with the case file.
compact_floorplan_bad:
	@mkdir -p $(COMPACT_FLOORPLAN_WORK)
	@$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FLOORPLAN_BAD_SOURCE) > $(COMPACT_FLOORPLAN_WORK)/source.log 2>&1 || true
	@grep -q "^FLOORPLAN CHECK" $(COMPACT_FLOORPLAN_WORK)/source.log && \
	    ! grep -q "^FAIL check could not run" $(COMPACT_FLOORPLAN_WORK)/source.log || \
	    { echo "check_floorplan could not run on $(COMPACT_FLOORPLAN_BAD_SOURCE) with $(COMPACT_ORDER_DEF)"; \
	      cat $(COMPACT_FLOORPLAN_WORK)/source.log; exit 1; }
	@$(PYTHON) $(COMPACT_FLOORPLAN_BAD)/derive.py --source $(COMPACT_FLOORPLAN_BAD_SOURCE) --lef $(SRAM_LEFS) \
	    --output $(COMPACT_FLOORPLAN_WORK)/layout_bad.def
	@if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FLOORPLAN_WORK)/layout_bad.def \
	        > $(COMPACT_FLOORPLAN_WORK)/layout_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad compact layout"; exit 1; \
	fi
	@grep "^FAIL" $(COMPACT_FLOORPLAN_WORK)/source.log > $(COMPACT_FLOORPLAN_WORK)/source_failures.txt || true
	@grep "^FAIL" $(COMPACT_FLOORPLAN_WORK)/layout_bad.log | \
	    grep -vxF -f $(COMPACT_FLOORPLAN_WORK)/source_failures.txt > $(COMPACT_FLOORPLAN_WORK)/layout_bad_failures.txt || true
	@$(call compact_failures_match,$(COMPACT_FLOORPLAN_WORK),layout_bad,$(COMPACT_FLOORPLAN_BAD)/expected_layout.txt)
	@echo "check_floorplan rejects the layout of $(COMPACT_FLOORPLAN_BAD), made from $(COMPACT_FLOORPLAN_BAD_SOURCE)"
