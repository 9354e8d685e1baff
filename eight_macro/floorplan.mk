# ==============================================================================
# floorplan.mk - eight-macro derivative floorplan check
# ==============================================================================
# Included after eight_macro/eight_macro.mk, whose folder, settings and plan
# source it takes.

EIGHT_FLOORPLAN_DEF ?= $(EIGHT_BUILD)/12_final.def
EIGHT_ORDER_DEF     ?= $(EIGHT_PLAN_SOURCE)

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
