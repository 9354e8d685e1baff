# ==============================================================================
# views.mk - eight-macro derivative views and hand-off set
# ==============================================================================
# Included after eight_macro/checks.mk, whose clock report the views check
# reads.

EIGHT_VIEWS_DIR      := $(EIGHT_BUILD)/views
EIGHT_VIEWS_WORK     := $(EIGHT_BUILD)/views_work
EIGHT_VIEWS_LOGS     := $(EIGHT_BUILD)/logs
EIGHT_LAYOUT_FILES   := $(addprefix $(EIGHT_BUILD)/12_final.,odb def gds)
EIGHT_VIEWS_STAMP    := $(EIGHT_VIEWS_WORK)/layout.sha256
EIGHT_SDC_FILES      := $(EIGHT_SDC_FUNC) $(EIGHT_SDC_SHIFT) $(SDC_COMMON)

# The pin plan keeps the base's pin edges, with the syndromes on the east
# edge. The new footprint has no reference revision, so the views are held to
# the layout alone.
VIEWS_EDGES_1k = $(VIEWS_EDGES_base)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Run by views_1k in a make of its own, whose BUILD is the derivative's
# layout and whose kit views are those of its macros. Each timing model, func
# and shift at every corner, is written in a session of its own.
.PHONY: views_1k_modes
views_1k_modes: $(VIEWS_FILES) $(VIEWS_LIBERTY_SHIFT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT)))
	@ls -l $(VIEWS_DIR)

# The layout and its clock report are taken as built. A stream or clock
# report older than the database belongs to an earlier layout, so either
# stops the run until make eight_gds or make clock_check_1k renews it. The
# sums are taken again at the end, because a layout written during the run
# leaves views of two layouts.
.PHONY: views_1k
views_1k:
	@for file in $(EIGHT_LAYOUT_FILES) $(EIGHT_CLOCK_REPORT); do \
	    test -f $$file || { echo "views_1k: $$file is missing"; exit 1; }; \
	done
	@for file in $(EIGHT_BUILD)/12_final.gds $(EIGHT_CLOCK_REPORT); do \
	    test ! $$file -ot $(EIGHT_BUILD)/12_final.odb || \
	        { echo "views_1k: $$file is older than $(EIGHT_BUILD)/12_final.odb"; exit 1; }; \
	done
	@mkdir -p $(EIGHT_VIEWS_WORK)
	@sha256sum $(EIGHT_LAYOUT_FILES) > $(EIGHT_VIEWS_STAMP).new
	@if ! cmp -s $(EIGHT_VIEWS_STAMP).new $(EIGHT_VIEWS_STAMP); then \
	    echo "views_1k: new layout, $(EIGHT_VIEWS_DIR) is written again"; rm -rf $(EIGHT_VIEWS_DIR); \
	fi
	$(MAKE) --no-print-directory BUILD=$(EIGHT_BUILD) SRAM_MACROS="$(EIGHT_MACROS)" \
	    SDC_FUNC=$(EIGHT_SDC_FUNC) SDC_SHIFT=$(EIGHT_SDC_SHIFT) \
	    VIEWS_DIR=$(EIGHT_VIEWS_DIR) VIEWS_WORK=$(EIGHT_VIEWS_WORK) FLOW_LOGS=$(EIGHT_VIEWS_LOGS) \
	    VIEWS_REVISION=1k VIEWS_CLOCK_REPORT=$(EIGHT_CLOCK_REPORT) \
	    VIEWS_SDC_FILES="$(EIGHT_SDC_FILES)" VIEWS_SDC_SHIFT=$(EIGHT_SDC_SHIFT) \
	    -o $(EIGHT_BUILD)/12_final.odb -o $(EIGHT_BUILD)/12_final.gds -o $(EIGHT_BUILD)/12_final.def \
	    views_1k_modes
	@sha256sum --quiet -c $(EIGHT_VIEWS_STAMP).new || \
	    { echo "views_1k: the layout changed while its views were written, run again"; exit 1; }
	@mv -f $(EIGHT_VIEWS_STAMP).new $(EIGHT_VIEWS_STAMP)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
HANDOFF_1K       := $(HANDOFF_DIR)/$(EIGHT)
HANDOFF_SDC_1K   := $(notdir $(EIGHT_SDC_FILES))
HANDOFF_VIEWS_1K := $(HANDOFF_VIEWS_C) $(HANDOFF_SDC_1K)

# $(call handoff_check_1k,SET FOLDER,CLOCK REPORT)
handoff_check_1k = $(call views_check,$(1),$(EIGHT_BUILD),$(HANDOFF_SDC_1K),$(notdir $(EIGHT_SDC_FUNC)),1k,$(2)) \
    $(call views_check_shift,$(1),$(notdir $(EIGHT_SDC_SHIFT))) --manifest $(1)/MANIFEST.txt

# The views must still be those of the layout as it stands.
.PHONY: handoff_1k check_handoff_1k
handoff_1k:
	@test -f $(EIGHT_VIEWS_STAMP) || \
	    { echo "handoff_1k: $(EIGHT_VIEWS_DIR) has no layout sums, make views_1k"; exit 1; }
	@sha256sum --quiet -c $(EIGHT_VIEWS_STAMP) || \
	    { echo "handoff_1k: the layout differs from that of $(EIGHT_VIEWS_DIR), make views_1k"; exit 1; }
	$(call handoff_set,$(HANDOFF_1K),$(EIGHT_VIEWS_DIR),$(HANDOFF_VIEWS_1K),1k)

check_handoff_1k:
	@test -f $(EIGHT_CLOCK_REPORT) || { echo "check_handoff_1k: $(EIGHT_CLOCK_REPORT) is missing"; exit 1; }
	$(call handoff_check_1k,$(HANDOFF_1K),$(EIGHT_CLOCK_REPORT)) > $(HANDOFF_DIR)/check_$(EIGHT).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(EIGHT).log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets of the derivative
# ------------------------------------------------------------------------------
# Made from the derivative's set and checked with the shift models, each in
# a folder and target of its own. The edges, order and reference cases need
# revision B's pin rules or a reference revision, and the TopMetal2 case
# draws on a macro cell that the derivative does not have, so all are left
# out. The check must fail with exactly the lines of the case file.
HANDOFF_BAD_CASES_1K := outline off_edge budget insertion corners manifest \
                        shift_budget shift_corners shift_missing shift_func

define handoff_bad_case_1k
check_handoff_bad_1k: check_handoff_bad_1k_$(1)
.PHONY: check_handoff_bad_1k_$(1)
check_handoff_bad_1k_$(1):
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(1) --source $(HANDOFF_1K) --clock-report $(EIGHT_CLOCK_REPORT) \
	    --output $(HANDOFF_BAD_WORK)/1k_$(1) --design $(DESIGN)
	@if $$(call handoff_check_1k,$(HANDOFF_BAD_WORK)/1k_$(1)/views,$(HANDOFF_BAD_WORK)/1k_$(1)/12_clock_check.rpt) \
	        > $(HANDOFF_BAD_WORK)/1k_$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set 1k_$(1)"; cat $(HANDOFF_BAD_WORK)/1k_$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/1k_$(1)/check.log > $(HANDOFF_BAD_WORK)/1k_$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/1k_$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set 1k_$(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/1k_$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/1k_$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(1).txt)" || \
	    { echo "check_views on the bad set 1k_$(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/1k_$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set 1k_$(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/1k_$(1)/failures.txt)"
endef

.PHONY: check_handoff_bad_1k
$(foreach case,$(HANDOFF_BAD_CASES_1K),$(eval $(call handoff_bad_case_1k,$(case))))
