# ==============================================================================
# floorplan.mk - eight-macro derivative floorplan check and its bad layout
# ==============================================================================
# Included after eight_macro/eight_macro.mk, whose folder, settings and plan
# source it takes. The bad case's folder, work folder and comparison of
# failure lines come from eight_macro/checks.mk and compact/floorplan.mk.

EIGHT_FLOORPLAN_DEF        ?= $(EIGHT_BUILD)/12_final.def
EIGHT_ORDER_DEF            ?= $(EIGHT_PLAN_SOURCE)
EIGHT_FLOORPLAN_BAD_SOURCE ?= $(EIGHT_BUILD)/8_place.def
EIGHT_FLOORPLAN_BAD_ORDER  ?= $(BUILD)/8_place.def

EIGHT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --eight-macro \
    --settings $(FLOW_DIR)/settings.tcl $(EIGHT_SETTINGS) \
    --order-from $(EIGHT_ORDER_DEF) --spares spare_ --lef $(CELL_LEF) $(EIGHT_SRAM_LEFS)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# No prerequisites, so that a DEF that is already built is checked as it is.
.PHONY: check_floorplan_1k check_floorplan_1k_place
check_floorplan_1k:
	$(EIGHT_FLOORPLAN_CHECK) --def $(EIGHT_FLOORPLAN_DEF)

# The base's pins are placed before its placement stage and never move, so
# its placed DEF gives the order where no routed base exists (CI).
check_floorplan_1k_place:
	$(MAKE) --no-print-directory check_floorplan_1k EIGHT_FLOORPLAN_DEF=$(EIGHT_BUILD)/8_place.def \
	    EIGHT_ORDER_DEF=$(BUILD)/8_place.def

# ------------------------------------------------------------------------------
# Bad layout
# ------------------------------------------------------------------------------
# The layout may fail on its own, so only the failures that the three faults
# add to those of the source layout are compared with the case file. The
# source defaults to the placed DEF, with the base's placed DEF for the
# order, so that CI can run it.
.PHONY: eight_floorplan_bad
eight_floorplan_bad: EIGHT_ORDER_DEF = $(EIGHT_FLOORPLAN_BAD_ORDER)
eight_floorplan_bad:
	@mkdir -p $(EIGHT_FLOORPLAN_WORK)
	@$(EIGHT_FLOORPLAN_CHECK) --def $(EIGHT_FLOORPLAN_BAD_SOURCE) > $(EIGHT_FLOORPLAN_WORK)/source.log 2>&1 || true
	@grep -q "^FLOORPLAN CHECK" $(EIGHT_FLOORPLAN_WORK)/source.log && \
	    ! grep -q "^FAIL check could not run" $(EIGHT_FLOORPLAN_WORK)/source.log || \
	    { echo "check_floorplan could not run on $(EIGHT_FLOORPLAN_BAD_SOURCE) with $(EIGHT_ORDER_DEF)"; \
	      cat $(EIGHT_FLOORPLAN_WORK)/source.log; exit 1; }
	@$(PYTHON) $(EIGHT_FLOORPLAN_BAD)/derive.py --source $(EIGHT_FLOORPLAN_BAD_SOURCE) --lef $(EIGHT_SRAM_LEFS) \
	    --output $(EIGHT_FLOORPLAN_WORK)/layout_bad.def
	@if $(EIGHT_FLOORPLAN_CHECK) --def $(EIGHT_FLOORPLAN_WORK)/layout_bad.def \
	        > $(EIGHT_FLOORPLAN_WORK)/layout_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad eight-macro layout"; exit 1; \
	fi
	@grep "^FAIL" $(EIGHT_FLOORPLAN_WORK)/source.log > $(EIGHT_FLOORPLAN_WORK)/source_failures.txt || true
	@grep "^FAIL" $(EIGHT_FLOORPLAN_WORK)/layout_bad.log | \
	    grep -vxF -f $(EIGHT_FLOORPLAN_WORK)/source_failures.txt > $(EIGHT_FLOORPLAN_WORK)/layout_bad_failures.txt || true
	@$(call compact_failures_match,$(EIGHT_FLOORPLAN_WORK),layout_bad,$(EIGHT_FLOORPLAN_BAD)/expected_layout.txt)
	@echo "check_floorplan rejects the layout of $(EIGHT_FLOORPLAN_BAD), made from $(EIGHT_FLOORPLAN_BAD_SOURCE)"
