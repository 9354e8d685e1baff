# ==============================================================================
# rev_c_views.mk - revision C views with func and shift models
# ==============================================================================

# ------------------------------------------------------------------------------
# Views check with the shift models
# ------------------------------------------------------------------------------
# Pin edges and order of revision B
VIEWS_EDGES_c = $(VIEWS_EDGES_b)

# Run by views_c in a make of its own, whose BUILD is the revision C layout
.PHONY: views_modes
views_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT) $(VIEWS_CLOCK_REPORT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT)))
	@ls -l $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Revision C views
# ------------------------------------------------------------------------------
# Revision C has the pins and constraints of revision B. Its views come from
# its own layout as revision B's do, and the database is taken as built.
# Make then never sees the layout change, so the views folder is emptied
# whenever the sums of the layout files differ from those it was written from.
VIEWS_C_LAYOUT       ?= $(ECO_C)
VIEWS_C_DIR          ?= $(VIEWS_C_LAYOUT)/views
VIEWS_C_WORK         ?= $(VIEWS_C_LAYOUT)/views_work
VIEWS_C_LOGS         ?= $(VIEWS_C_LAYOUT)/logs
VIEWS_C_CLOCK_REPORT ?= $(VIEWS_C_LAYOUT)/reports/12_clock_check.rpt
VIEWS_C_SDC_FILES    := $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
VIEWS_C_LAYOUT_FILES  = $(addprefix $(VIEWS_C_LAYOUT)/12_final.,odb def gds)
VIEWS_C_STAMP         = $(VIEWS_C_WORK)/layout.sha256

# The layout target that views_c builds first. It is left empty to take a
# layout as it stands, such as another revision's for a trial.
VIEWS_C_AFTER        ?= eco_c

.PHONY: views_c
views_c: $(VIEWS_C_AFTER)
	@for file in $(VIEWS_C_LAYOUT_FILES); do \
	    test -f $$file || { echo "views_c: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_C_WORK)
	@sha256sum $(VIEWS_C_LAYOUT_FILES) > $(VIEWS_C_STAMP).new
	@if ! cmp -s $(VIEWS_C_STAMP).new $(VIEWS_C_STAMP); then \
	    echo "views_c: new layout, $(VIEWS_C_DIR) is written again"; rm -rf $(VIEWS_C_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(VIEWS_C_LAYOUT) SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) \
	    VIEWS_DIR=$(VIEWS_C_DIR) VIEWS_WORK=$(VIEWS_C_WORK) FLOW_LOGS=$(VIEWS_C_LOGS) VIEWS_REVISION=c \
	    VIEWS_CLOCK_REPORT=$(VIEWS_C_CLOCK_REPORT) VIEWS_SDC_FILES="$(VIEWS_C_SDC_FILES)" \
	    VIEWS_SDC_SHIFT=$(SDC_B_SHIFT) \
	    -o $(VIEWS_C_LAYOUT)/12_final.odb -o $(VIEWS_C_LAYOUT)/12_final.gds -o $(VIEWS_C_LAYOUT)/12_final.def \
	    views_modes
	@mv -f $(VIEWS_C_STAMP).new $(VIEWS_C_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_C       := $(HANDOFF_DIR)/$(DESIGN)_c
HANDOFF_VIEWS_C := $(HANDOFF_VIEWS)

HANDOFF_CHECK_C  = $(call views_check,$(HANDOFF_C),$(VIEWS_C_LAYOUT),$(HANDOFF_SDC_B),$(notdir $(SDC_B_FUNC)),c,$(VIEWS_C_CLOCK_REPORT)) \
    $(call views_check_shift,$(HANDOFF_C),$(notdir $(SDC_B_SHIFT))) --manifest $(HANDOFF_C)/MANIFEST.txt

.PHONY: handoff_c check_handoff_c
handoff_c:
	$(call handoff_set,$(HANDOFF_C),$(VIEWS_C_DIR),$(HANDOFF_VIEWS_C) $(HANDOFF_SDC_B),C)

check_handoff_c:
	$(HANDOFF_CHECK_C) > $(HANDOFF_DIR)/check_$(DESIGN)_c.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(DESIGN)_c.log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of revision C
# ------------------------------------------------------------------------------
# Made from the revision C set like the other bad sets, and checked with the
# shift models. The check must fail with exactly the lines of the case file.
HANDOFF_BAD_CASES_C := shift_budget shift_corners shift_missing shift_func

define handoff_bad_case_c
check_handoff_bad_c: check_handoff_bad_$(1)
.PHONY: check_handoff_bad_$(1)
check_handoff_bad_$(1):
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_C) --clock-report $(VIEWS_C_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/$(1) --design $(DESIGN)
	@if $$(call views_check,$(HANDOFF_BAD_WORK)/$(1)/views,$(VIEWS_C_LAYOUT),$(HANDOFF_SDC_B),$(notdir $(SDC_B_FUNC)),c,$(HANDOFF_BAD_WORK)/$(1)/12_clock_check.rpt) \
	        $$(call views_check_shift,$(HANDOFF_BAD_WORK)/$(1)/views,$(notdir $(SDC_B_SHIFT))) \
	        --manifest $(HANDOFF_BAD_WORK)/$(1)/views/MANIFEST.txt > $(HANDOFF_BAD_WORK)/$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set $(1)"; cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/$(1)/check.log > $(HANDOFF_BAD_WORK)/$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set $(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(1).txt)" || \
	    { echo "check_views on the bad set $(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set $(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/$(1)/failures.txt)"
endef

.PHONY: check_handoff_bad_c
$(foreach case,$(HANDOFF_BAD_CASES_C),$(eval $(call handoff_bad_case_c,$(case))))
