# ==============================================================================
# views.mk - compact derivative views and hand-off set
# ==============================================================================

COMPACT_VIEWS_DIR     := $(COMPACT_BUILD)/views
COMPACT_VIEWS_WORK    := $(COMPACT_BUILD)/views_work
COMPACT_VIEWS_LOGS    := $(COMPACT_BUILD)/logs
COMPACT_CLOCK_REPORT  := $(COMPACT_BUILD)/reports/12_clock_check.rpt
COMPACT_LAYOUT_FILES  := $(addprefix $(COMPACT_BUILD)/12_final.,odb def gds)
COMPACT_VIEWS_STAMP   := $(COMPACT_VIEWS_WORK)/layout.sha256
COMPACT_SDC_FILES     := $(SDC_D_FUNC) $(SDC_D_SHIFT) $(SDC_COMMON)

# The pin plan keeps the base's pin edges, with the syndromes on the east
# edge. The new footprint has no reference revision, so the views are held to
# the layout alone.
VIEWS_EDGES_compact = $(VIEWS_EDGES_base)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Run by views_compact in a make of its own, whose BUILD is the derivative's
# layout. The clock report is no prerequisite, because the base's rule would
# run the clock check without the derivative's settings.
.PHONY: views_compact_modes
views_compact_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT)))
	@ls -l $(VIEWS_DIR)

# The layout and its clock report are taken as built. A stream or clock
# report older than the database belongs to an earlier layout, so either
# stops the run until make compact_gds or make compact_clock_check renews it.
# The sums are taken again at the end, because a layout written during the
# run leaves views of two layouts.
.PHONY: views_compact
views_compact:
	@for file in $(COMPACT_LAYOUT_FILES) $(COMPACT_CLOCK_REPORT); do \
	    test -f $$file || { echo "views_compact: $$file is missing"; exit 1; }; \
	done
	@for file in $(COMPACT_BUILD)/12_final.gds $(COMPACT_CLOCK_REPORT); do \
	    test ! $$file -ot $(COMPACT_BUILD)/12_final.odb || \
	        { echo "views_compact: $$file is older than $(COMPACT_BUILD)/12_final.odb"; exit 1; }; \
	done
	@mkdir -p $(COMPACT_VIEWS_WORK)
	@sha256sum $(COMPACT_LAYOUT_FILES) > $(COMPACT_VIEWS_STAMP).new
	@if ! cmp -s $(COMPACT_VIEWS_STAMP).new $(COMPACT_VIEWS_STAMP); then \
	    echo "views_compact: new layout, $(COMPACT_VIEWS_DIR) is written again"; rm -rf $(COMPACT_VIEWS_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) SDC_FUNC=$(SDC_D_FUNC) SDC_SHIFT=$(SDC_D_SHIFT) \
	    VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEWS_WORK=$(COMPACT_VIEWS_WORK) FLOW_LOGS=$(COMPACT_VIEWS_LOGS) \
	    VIEWS_REVISION=compact VIEWS_CLOCK_REPORT=$(COMPACT_CLOCK_REPORT) \
	    VIEWS_SDC_FILES="$(COMPACT_SDC_FILES)" VIEWS_SDC_SHIFT=$(SDC_D_SHIFT) \
	    -o $(COMPACT_BUILD)/12_final.odb -o $(COMPACT_BUILD)/12_final.gds -o $(COMPACT_BUILD)/12_final.def \
	    views_compact_modes
	@sha256sum --quiet -c $(COMPACT_VIEWS_STAMP).new || \
	    { echo "views_compact: the layout changed while its views were written, run again"; exit 1; }
	@mv -f $(COMPACT_VIEWS_STAMP).new $(COMPACT_VIEWS_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_COMPACT       := $(HANDOFF_DIR)/$(COMPACT)
HANDOFF_SDC_COMPACT   := $(notdir $(COMPACT_SDC_FILES))
HANDOFF_VIEWS_COMPACT := $(HANDOFF_VIEWS_C) $(HANDOFF_SDC_COMPACT)

# $(call handoff_check_compact,SET FOLDER,CLOCK REPORT)
handoff_check_compact = $(call views_check,$(1),$(COMPACT_BUILD),$(HANDOFF_SDC_COMPACT),$(notdir $(SDC_D_FUNC)),compact,$(2)) \
    $(call views_check_shift,$(1),$(notdir $(SDC_D_SHIFT))) --manifest $(1)/MANIFEST.txt

# The views must still be those of the layout as it stands.
.PHONY: handoff_compact check_handoff_compact
handoff_compact:
	@test -f $(COMPACT_VIEWS_STAMP) || \
	    { echo "handoff_compact: $(COMPACT_VIEWS_DIR) has no layout sums, make views_compact"; exit 1; }
	@sha256sum --quiet -c $(COMPACT_VIEWS_STAMP) || \
	    { echo "handoff_compact: the layout differs from that of $(COMPACT_VIEWS_DIR), make views_compact"; exit 1; }
	$(call handoff_set,$(HANDOFF_COMPACT),$(COMPACT_VIEWS_DIR),$(HANDOFF_VIEWS_COMPACT),compact)

check_handoff_compact:
	@test -f $(COMPACT_CLOCK_REPORT) || { echo "check_handoff_compact: $(COMPACT_CLOCK_REPORT) is missing"; exit 1; }
	$(call handoff_check_compact,$(HANDOFF_COMPACT),$(COMPACT_CLOCK_REPORT)) > $(HANDOFF_DIR)/check_$(COMPACT).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(COMPACT).log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of the derivative
# ------------------------------------------------------------------------------
# Made from the derivative's set and checked with the shift models, each in
# a folder and target of its own so that the base's cases of the same name
# are left alone. The edges, order and reference cases need revision B's pin
# rules or a reference revision, so they are left out. The check must fail
# with exactly the lines of the case file.
HANDOFF_BAD_CASES_COMPACT := outline off_edge topmetal2 budget insertion corners manifest \
                             shift_budget shift_corners shift_missing shift_func

define handoff_bad_case_compact
check_handoff_bad_compact: check_handoff_bad_compact_$(1)
.PHONY: check_handoff_bad_compact_$(1)
check_handoff_bad_compact_$(1):
	@test -n "$(HANDOFF_TOPMETAL2)" || { echo "no TopMetal2 layer in $(VIEWS_LAYER_MAP)"; exit 1; }
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_COMPACT) --clock-report $(COMPACT_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/compact_$(1) --design $(DESIGN) --layer $(HANDOFF_TOPMETAL2)
	@if $$(call handoff_check_compact,$(HANDOFF_BAD_WORK)/compact_$(1)/views,$(HANDOFF_BAD_WORK)/compact_$(1)/12_clock_check.rpt) \
	        > $(HANDOFF_BAD_WORK)/compact_$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set compact_$(1)"; cat $(HANDOFF_BAD_WORK)/compact_$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/compact_$(1)/check.log > $(HANDOFF_BAD_WORK)/compact_$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/compact_$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set compact_$(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/compact_$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/compact_$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(1).txt)" || \
	    { echo "check_views on the bad set compact_$(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/compact_$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set compact_$(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/compact_$(1)/failures.txt)"
endef

.PHONY: check_handoff_bad_compact
$(foreach case,$(HANDOFF_BAD_CASES_COMPACT),$(eval $(call handoff_bad_case_compact,$(case))))
