# ==============================================================================
# views.mk - low-power revision views and hand-off set
# ==============================================================================

LP_VIEWS_DIR      := $(LP_BUILD)/views
LP_VIEWS_WORK     := $(LP_BUILD)/views_work
LP_VIEWS_LOGS     := $(LP_BUILD)/logs
LP_CLOCK_REPORT   := $(LP_BUILD)/reports/12_clock_check.rpt
LP_LAYOUT_FILES   := $(addprefix $(LP_BUILD)/12_final.,odb def gds)
LP_VIEWS_STAMP    := $(LP_VIEWS_WORK)/layout.sha256

# ------------------------------------------------------------------------------
# Reference revision
# ------------------------------------------------------------------------------
# The revision takes revision C's place at the top with its footprint and
# core clock insertion, so its abstract and slow model are held to revision
# C's views.
LP_REFERENCE_DIR   ?= $(VIEWS_C_DIR)
LP_REFERENCE_FILES  = $(LP_REFERENCE_DIR)/$(DESIGN).lef $(LP_REFERENCE_DIR)/$(DESIGN)_slow.lib
LP_REFERENCE        = --reference-revision C --reference-lef $(LP_REFERENCE_DIR)/$(DESIGN).lef \
                      --reference-liberty-slow $(LP_REFERENCE_DIR)/$(DESIGN)_slow.lib

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Run by views_lp in a make of its own, whose BUILD is the revision's layout.
# Each corner's model, func and shift, is written in a session of its own by
# the base's rules. The clock report is no prerequisite, because the base's
# rule would run the clock check without the revision's settings.
.PHONY: views_lp_modes
views_lp_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT))) $(LP_REFERENCE)
	@ls -l $(VIEWS_DIR)

# The layout and its clock report are taken as built. A stream or clock
# report older than the database belongs to an earlier layout, so either
# stops the run until make lp_gds or make lp_clock_check renews it. The sums
# are taken again at the end, because a layout written during the run leaves
# views of two layouts.
.PHONY: views_lp
views_lp:
	@for file in $(LP_LAYOUT_FILES) $(LP_CLOCK_REPORT) $(LP_REFERENCE_FILES); do \
	    test -f $$file || { echo "views_lp: $$file is missing"; exit 1; }; \
	done
	@for file in $(LP_BUILD)/12_final.gds $(LP_CLOCK_REPORT); do \
	    test ! $$file -ot $(LP_BUILD)/12_final.odb || \
	        { echo "views_lp: $$file is older than $(LP_BUILD)/12_final.odb"; exit 1; }; \
	done
	@mkdir -p $(LP_VIEWS_WORK)
	@sha256sum $(LP_LAYOUT_FILES) > $(LP_VIEWS_STAMP).new
	@if ! cmp -s $(LP_VIEWS_STAMP).new $(LP_VIEWS_STAMP); then \
	    echo "views_lp: new layout, $(LP_VIEWS_DIR) is written again"; rm -rf $(LP_VIEWS_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) SDC_FUNC=$(SDC_LP_FUNC) SDC_SHIFT=$(SDC_LP_SHIFT) \
	    VIEWS_DIR=$(LP_VIEWS_DIR) VIEWS_WORK=$(LP_VIEWS_WORK) FLOW_LOGS=$(LP_VIEWS_LOGS) VIEWS_REVISION=c \
	    VIEWS_CLOCK_REPORT=$(LP_CLOCK_REPORT) VIEWS_SDC_FILES="$(SDC_LP_FILES)" VIEWS_SDC_SHIFT=$(SDC_LP_SHIFT) \
	    LP_REFERENCE_DIR=$(LP_REFERENCE_DIR) \
	    -o $(LP_BUILD)/12_final.odb -o $(LP_BUILD)/12_final.gds -o $(LP_BUILD)/12_final.def \
	    views_lp_modes
	@sha256sum --quiet -c $(LP_VIEWS_STAMP).new || \
	    { echo "views_lp: the layout changed while its views were written, run again"; exit 1; }
	@mv -f $(LP_VIEWS_STAMP).new $(LP_VIEWS_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_LP       := $(HANDOFF_DIR)/$(LP)
HANDOFF_SDC_LP   := $(notdir $(SDC_LP_FILES))
HANDOFF_VIEWS_LP := $(HANDOFF_VIEWS_C) $(HANDOFF_SDC_LP)

# $(call handoff_check_lp,SET FOLDER,CLOCK REPORT)
handoff_check_lp = $(call views_check,$(1),$(LP_BUILD),$(HANDOFF_SDC_LP),$(notdir $(SDC_LP_FUNC)),c,$(2)) \
    $(call views_check_shift,$(1),$(notdir $(SDC_LP_SHIFT))) --manifest $(1)/MANIFEST.txt $(LP_REFERENCE)

# The views must still be those of the layout as it stands.
.PHONY: handoff_lp check_handoff_lp
handoff_lp:
	@test -f $(LP_VIEWS_STAMP) || { echo "handoff_lp: $(LP_VIEWS_DIR) has no layout sums, make views_lp"; exit 1; }
	@sha256sum --quiet -c $(LP_VIEWS_STAMP) || \
	    { echo "handoff_lp: the layout differs from that of $(LP_VIEWS_DIR), make views_lp"; exit 1; }
	$(call handoff_set,$(HANDOFF_LP),$(LP_VIEWS_DIR),$(HANDOFF_VIEWS_LP),LP)

check_handoff_lp:
	@for file in $(LP_CLOCK_REPORT) $(LP_REFERENCE_FILES); do \
	    test -f $$file || { echo "check_handoff_lp: $$file is missing"; exit 1; }; \
	done
	$(call handoff_check_lp,$(HANDOFF_LP),$(LP_CLOCK_REPORT)) > $(HANDOFF_DIR)/check_$(LP).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(LP).log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of the revision
# ------------------------------------------------------------------------------
# Made from the revision's set and checked with the shift models and against
# revision C, each in a folder and target of its own so that the grade's
# cases of the same name are left alone. The check must fail with exactly
# the lines of the case file.
HANDOFF_BAD_CASES_LP := reference_pin reference_supply reference_insertion

define handoff_bad_case_lp
check_handoff_bad_lp: check_handoff_bad_lp_$(1)
.PHONY: check_handoff_bad_lp_$(1)
check_handoff_bad_lp_$(1):
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_LP) --clock-report $(LP_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/lp_$(1) --design $(DESIGN)
	@if $$(call handoff_check_lp,$(HANDOFF_BAD_WORK)/lp_$(1)/views,$(HANDOFF_BAD_WORK)/lp_$(1)/12_clock_check.rpt) \
	        > $(HANDOFF_BAD_WORK)/lp_$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set lp_$(1)"; cat $(HANDOFF_BAD_WORK)/lp_$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/lp_$(1)/check.log > $(HANDOFF_BAD_WORK)/lp_$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/lp_$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set lp_$(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/lp_$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/lp_$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(1).txt)" || \
	    { echo "check_views on the bad set lp_$(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/lp_$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set lp_$(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/lp_$(1)/failures.txt)"
endef

.PHONY: check_handoff_bad_lp
$(foreach case,$(HANDOFF_BAD_CASES_LP),$(eval $(call handoff_bad_case_lp,$(case))))
