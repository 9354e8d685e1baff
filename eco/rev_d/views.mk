# ==============================================================================
# views.mk - revision D views and hand-off set
# ==============================================================================

D_VIEWS_DIR      := $(ECO_D)/views
D_VIEWS_WORK     := $(ECO_D)/views_work
D_VIEWS_LOGS     := $(ECO_D)/logs
D_CLOCK_REPORT   := $(ECO_D)/reports/12_clock_check.rpt
D_LAYOUT_FILES   := $(addprefix $(ECO_D)/12_final.,odb def gds)
D_VIEWS_STAMP    := $(D_VIEWS_WORK)/layout.sha256

# ------------------------------------------------------------------------------
# Reference revision
# ------------------------------------------------------------------------------
# Revision D takes revision C's place at the top, so its abstract and slow
# model are held to revision C's views.
D_REFERENCE_DIR   ?= $(VIEWS_C_DIR)
D_REFERENCE_FILES  = $(D_REFERENCE_DIR)/$(DESIGN).lef $(D_REFERENCE_DIR)/$(DESIGN)_slow.lib
D_REFERENCE        = --reference-revision C --reference-lef $(D_REFERENCE_DIR)/$(DESIGN).lef \
                     --reference-liberty-slow $(D_REFERENCE_DIR)/$(DESIGN)_slow.lib

# ------------------------------------------------------------------------------
# Clock check
# ------------------------------------------------------------------------------
# The database comes from the spliced DEF, so it is taken as built.
.PHONY: d_clock_check
d_clock_check: $(ECO_D)/12_final.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_D) SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) \
	    -o $(ECO_D)/12_final.odb clock_check

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Each corner's model, func and shift, is written in a session of its own by
# the base's rules, in a make whose BUILD is revision D's layout.
.PHONY: views_d_modes
views_d_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT))) $(D_REFERENCE)
	@ls -l $(VIEWS_DIR)

# The stream and the database are both made from the spliced DEF, so the
# stream is held to the DEF and the clock report to the database.
.PHONY: views_d
views_d:
	@for file in $(D_LAYOUT_FILES) $(D_CLOCK_REPORT) $(D_REFERENCE_FILES); do \
	    test -f $$file || { echo "views_d: $$file is missing"; exit 1; }; \
	done
	@test ! $(ECO_D)/12_final.gds -ot $(ECO_D)/12_final.def || \
	    { echo "views_d: $(ECO_D)/12_final.gds is older than $(ECO_D)/12_final.def"; exit 1; }
	@test ! $(D_CLOCK_REPORT) -ot $(ECO_D)/12_final.odb || \
	    { echo "views_d: $(D_CLOCK_REPORT) is older than $(ECO_D)/12_final.odb"; exit 1; }
	@mkdir -p $(D_VIEWS_WORK)
	@sha256sum $(D_LAYOUT_FILES) > $(D_VIEWS_STAMP).new
	@if ! cmp -s $(D_VIEWS_STAMP).new $(D_VIEWS_STAMP); then \
	    echo "views_d: new layout, $(D_VIEWS_DIR) is written again"; rm -rf $(D_VIEWS_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(ECO_D) SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) \
	    VIEWS_DIR=$(D_VIEWS_DIR) VIEWS_WORK=$(D_VIEWS_WORK) FLOW_LOGS=$(D_VIEWS_LOGS) VIEWS_REVISION=c \
	    VIEWS_CLOCK_REPORT=$(D_CLOCK_REPORT) VIEWS_SDC_FILES="$(VIEWS_C_SDC_FILES)" VIEWS_SDC_SHIFT=$(SDC_B_SHIFT) \
	    D_REFERENCE_DIR=$(D_REFERENCE_DIR) \
	    -o $(ECO_D)/12_final.odb -o $(ECO_D)/12_final.gds -o $(ECO_D)/12_final.def \
	    views_d_modes
	@sha256sum --quiet -c $(D_VIEWS_STAMP).new || \
	    { echo "views_d: the layout changed while its views were written, run again"; exit 1; }
	@mv -f $(D_VIEWS_STAMP).new $(D_VIEWS_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_D := $(HANDOFF_DIR)/$(DESIGN)_d

# $(call handoff_check_d,SET FOLDER,CLOCK REPORT)
handoff_check_d = $(call views_check,$(1),$(ECO_D),$(HANDOFF_SDC_B),$(notdir $(SDC_B_FUNC)),c,$(2)) \
    $(call views_check_shift,$(1),$(notdir $(SDC_B_SHIFT))) --manifest $(1)/MANIFEST.txt $(D_REFERENCE)

.PHONY: handoff_d check_handoff_d
handoff_d:
	@test -f $(D_VIEWS_STAMP) || { echo "handoff_d: $(D_VIEWS_DIR) has no layout sums, make views_d"; exit 1; }
	@sha256sum --quiet -c $(D_VIEWS_STAMP) || \
	    { echo "handoff_d: the layout differs from that of $(D_VIEWS_DIR), make views_d"; exit 1; }
	$(call handoff_set,$(HANDOFF_D),$(D_VIEWS_DIR),$(HANDOFF_VIEWS_C) $(HANDOFF_SDC_B),D)

check_handoff_d:
	@for file in $(D_CLOCK_REPORT) $(D_REFERENCE_FILES); do \
	    test -f $$file || { echo "check_handoff_d: $$file is missing"; exit 1; }; \
	done
	$(call handoff_check_d,$(HANDOFF_D),$(D_CLOCK_REPORT)) > $(HANDOFF_DIR)/check_$(DESIGN)_d.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(DESIGN)_d.log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of revision D
# ------------------------------------------------------------------------------
# The low-power revision's cases against revision C, each in a folder and
# target of its own. The check must fail with exactly the lines of the case
# file.
HANDOFF_BAD_CASES_D := reference_pin reference_supply reference_insertion

define handoff_bad_case_d
check_handoff_bad_d: check_handoff_bad_d_$(1)
.PHONY: check_handoff_bad_d_$(1)
check_handoff_bad_d_$(1):
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_D) --clock-report $(D_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/d_$(1) --design $(DESIGN)
	@if $$(call handoff_check_d,$(HANDOFF_BAD_WORK)/d_$(1)/views,$(HANDOFF_BAD_WORK)/d_$(1)/12_clock_check.rpt) \
	        > $(HANDOFF_BAD_WORK)/d_$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set d_$(1)"; cat $(HANDOFF_BAD_WORK)/d_$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/d_$(1)/check.log > $(HANDOFF_BAD_WORK)/d_$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/d_$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set d_$(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/d_$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/d_$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(1).txt)" || \
	    { echo "check_views on the bad set d_$(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/d_$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set d_$(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/d_$(1)/failures.txt)"
endef

.PHONY: check_handoff_bad_d
$(foreach case,$(HANDOFF_BAD_CASES_D),$(eval $(call handoff_bad_case_d,$(case))))
