# ==============================================================================
# views.mk - speed grade 130 views and hand-off set
# ==============================================================================

GRADE_VIEWS_DIR      := $(GRADE_BUILD)/views
GRADE_VIEWS_WORK     := $(GRADE_BUILD)/views_work
GRADE_VIEWS_LOGS     := $(GRADE_BUILD)/logs
GRADE_CLOCK_REPORT   := $(GRADE_BUILD)/reports/12_clock_check.rpt
GRADE_LAYOUT_FILES   := $(addprefix $(GRADE_BUILD)/12_final.,odb def gds)
GRADE_VIEWS_STAMP    := $(GRADE_VIEWS_WORK)/layout.sha256

# ------------------------------------------------------------------------------
# Reference revision
# ------------------------------------------------------------------------------
# The grade keeps revision C's footprint and core clock insertion, so its
# abstract and slow model are held to revision C's views.
GRADE_REFERENCE_DIR   ?= $(VIEWS_C_DIR)
GRADE_REFERENCE_FILES  = $(GRADE_REFERENCE_DIR)/$(DESIGN).lef $(GRADE_REFERENCE_DIR)/$(DESIGN)_slow.lib
GRADE_REFERENCE        = --reference-revision C --reference-lef $(GRADE_REFERENCE_DIR)/$(DESIGN).lef \
                         --reference-liberty-slow $(GRADE_REFERENCE_DIR)/$(DESIGN)_slow.lib

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Run by views_130 in a make of its own, whose BUILD is the grade's layout.
# The clock report is no prerequisite: the base's rule would run the clock
# check without the grade's settings.
.PHONY: views_130_modes
views_130_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT))) $(GRADE_REFERENCE)
	@ls -l $(VIEWS_DIR)

# The layout and its clock report are taken as built, as for revision C. A
# stream or clock report older than the database belongs to an earlier
# layout, so either stops the run; make grade_gds and make grade_clock_check
# renew them. The sums are taken again at the end, because a layout written
# during the run leaves views of two layouts.
.PHONY: views_130
views_130:
	@for file in $(GRADE_LAYOUT_FILES) $(GRADE_CLOCK_REPORT) $(GRADE_REFERENCE_FILES); do \
	    test -f $$file || { echo "views_130: $$file is missing"; exit 1; }; \
	done
	@for file in $(GRADE_BUILD)/12_final.gds $(GRADE_CLOCK_REPORT); do \
	    test ! $$file -ot $(GRADE_BUILD)/12_final.odb || \
	        { echo "views_130: $$file is older than $(GRADE_BUILD)/12_final.odb"; exit 1; }; \
	done
	@mkdir -p $(GRADE_VIEWS_WORK)
	@sha256sum $(GRADE_LAYOUT_FILES) > $(GRADE_VIEWS_STAMP).new
	@if ! cmp -s $(GRADE_VIEWS_STAMP).new $(GRADE_VIEWS_STAMP); then \
	    echo "views_130: new layout, $(GRADE_VIEWS_DIR) is written again"; rm -rf $(GRADE_VIEWS_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC_FUNC=$(SDC_G_FUNC) SDC_SHIFT=$(SDC_G_SHIFT) \
	    VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_WORK=$(GRADE_VIEWS_WORK) FLOW_LOGS=$(GRADE_VIEWS_LOGS) VIEWS_REVISION=c \
	    VIEWS_CLOCK_REPORT=$(GRADE_CLOCK_REPORT) VIEWS_SDC_FILES="$(SDC_G_FILES)" VIEWS_SDC_SHIFT=$(SDC_G_SHIFT) \
	    GRADE_REFERENCE_DIR=$(GRADE_REFERENCE_DIR) \
	    -o $(GRADE_BUILD)/12_final.odb -o $(GRADE_BUILD)/12_final.gds -o $(GRADE_BUILD)/12_final.def \
	    views_130_modes
	@sha256sum --quiet -c $(GRADE_VIEWS_STAMP).new || \
	    { echo "views_130: the layout changed while its views were written, run again"; exit 1; }
	@mv -f $(GRADE_VIEWS_STAMP).new $(GRADE_VIEWS_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_130       := $(HANDOFF_DIR)/$(GRADE)
HANDOFF_SDC_130   := $(notdir $(SDC_G_FILES))
HANDOFF_VIEWS_130 := $(HANDOFF_VIEWS_C) $(HANDOFF_SDC_130)

# $(call handoff_check_130,SET FOLDER,CLOCK REPORT)
handoff_check_130 = $(call views_check,$(1),$(GRADE_BUILD),$(HANDOFF_SDC_130),$(notdir $(SDC_G_FUNC)),c,$(2)) \
    $(call views_check_shift,$(1),$(notdir $(SDC_G_SHIFT))) --manifest $(1)/MANIFEST.txt $(GRADE_REFERENCE)

# The views must still be those of the layout as it stands.
.PHONY: handoff_130 check_handoff_130
handoff_130:
	@test -f $(GRADE_VIEWS_STAMP) || { echo "handoff_130: $(GRADE_VIEWS_DIR) has no layout sums, make views_130"; exit 1; }
	@sha256sum --quiet -c $(GRADE_VIEWS_STAMP) || \
	    { echo "handoff_130: the layout differs from that of $(GRADE_VIEWS_DIR), make views_130"; exit 1; }
	$(call handoff_set,$(HANDOFF_130),$(GRADE_VIEWS_DIR),$(HANDOFF_VIEWS_130),130)

check_handoff_130:
	@for file in $(GRADE_CLOCK_REPORT) $(GRADE_REFERENCE_FILES); do \
	    test -f $$file || { echo "check_handoff_130: $$file is missing"; exit 1; }; \
	done
	$(call handoff_check_130,$(HANDOFF_130),$(GRADE_CLOCK_REPORT)) > $(HANDOFF_DIR)/check_$(GRADE).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(GRADE).log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of the grade
# ------------------------------------------------------------------------------
# Made from the grade's set like the other bad sets, and checked with the
# shift models and against revision C. The check must fail with exactly the
# lines of the case file.
HANDOFF_BAD_CASES_130 := reference_pin reference_supply reference_insertion

define handoff_bad_case_130
check_handoff_bad_130: check_handoff_bad_$(1)
.PHONY: check_handoff_bad_$(1)
check_handoff_bad_$(1):
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_130) --clock-report $(GRADE_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/$(1) --design $(DESIGN)
	@if $$(call handoff_check_130,$(HANDOFF_BAD_WORK)/$(1)/views,$(HANDOFF_BAD_WORK)/$(1)/12_clock_check.rpt) \
	        > $(HANDOFF_BAD_WORK)/$(1)/check.log 2>&1; then \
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

.PHONY: check_handoff_bad_130
$(foreach case,$(HANDOFF_BAD_CASES_130),$(eval $(call handoff_bad_case_130,$(case))))
