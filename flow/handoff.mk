# ==============================================================================
# handoff.mk - hand-off sets of every revision
# ==============================================================================

HANDOFF_DIR    ?= $(dir $(BUILD))handoff
HANDOFF_BASE   := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_B      := $(HANDOFF_DIR)/$(DESIGN)_b

# Every set holds the timing models of both modes at each corner.
HANDOFF_VIEWS  := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
                  $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib \
                      $(DESIGN)_$(corner).spef)
HANDOFF_SDC    := $(notdir $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON))
HANDOFF_SDC_B  := $(notdir $(SDC_B_FUNC) $(SDC_B_SHIFT)) $(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Sets
# ------------------------------------------------------------------------------
# $(call handoff_set,FOLDER,VIEWS FOLDER,FILES,REVISION)
# The manifest names the commit that the sets are taken from, and whether the
# work tree held changes against it.
define handoff_set
	rm -rf $(1)
	mkdir -p $(1)
	cp $(addprefix $(2)/,$(3)) $(1)/
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -z "$$(git status --porcelain)" ]; then tree=clean; else tree=modified; fi; \
	{ echo "# $(DESIGN) revision $(4) hand-off"; \
	  echo "# commit $$commit"; \
	  echo "# work tree $$tree"; \
	  cd $(1) && sha256sum $(sort $(3)); } > $(1)/MANIFEST.txt
	@head -n 3 $(1)/MANIFEST.txt
endef

HANDOFF_CHECK_BASE = $(call views_check,$(HANDOFF_BASE),$(BUILD),$(HANDOFF_SDC),$(notdir $(SDC_FUNC)),base,$(BUILD)/reports/12_clock_check.rpt) \
    $(call views_check_shift,$(HANDOFF_BASE),$(notdir $(SDC_SHIFT))) --manifest $(HANDOFF_BASE)/MANIFEST.txt
HANDOFF_CHECK_B    = $(call views_check,$(HANDOFF_B),$(ECO_B),$(HANDOFF_SDC_B),$(notdir $(SDC_B_FUNC)),b,$(ECO_B)/reports/12_clock_check.rpt) \
    $(call views_check_shift,$(HANDOFF_B),$(notdir $(SDC_B_SHIFT))) --manifest $(HANDOFF_B)/MANIFEST.txt

# Each step runs in a make of its own, so that revision B starts from a
# finished base.
.PHONY: handoff handoff_sets check_handoff check_handoff_bad
handoff:
	$(MAKE) --no-print-directory synth final gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco_b
	$(MAKE) --no-print-directory views_b
	$(MAKE) --no-print-directory handoff_sets
	$(MAKE) --no-print-directory check_handoff
	$(MAKE) --no-print-directory check_handoff_bad
	$(MAKE) --no-print-directory views_c
	$(MAKE) --no-print-directory handoff_c
	$(MAKE) --no-print-directory check_handoff_c
	$(MAKE) --no-print-directory check_handoff_bad_c
	$(MAKE) --no-print-directory eco_d d_clock_check
	$(MAKE) --no-print-directory views_d
	$(MAKE) --no-print-directory handoff_d
	$(MAKE) --no-print-directory check_handoff_d
	$(MAKE) --no-print-directory check_handoff_bad_d
	$(MAKE) --no-print-directory grade_gds
	$(MAKE) --no-print-directory views_130
	$(MAKE) --no-print-directory handoff_130
	$(MAKE) --no-print-directory check_handoff_130
	$(MAKE) --no-print-directory check_handoff_bad_130
	$(MAKE) --no-print-directory compact_gds
	$(MAKE) --no-print-directory compact_clock_check
	$(MAKE) --no-print-directory views_compact
	$(MAKE) --no-print-directory handoff_compact
	$(MAKE) --no-print-directory check_handoff_compact
	$(MAKE) --no-print-directory check_handoff_bad_compact
	$(MAKE) --no-print-directory lp_gds
	$(MAKE) --no-print-directory lp_clock_check
	$(MAKE) --no-print-directory views_lp
	$(MAKE) --no-print-directory handoff_lp
	$(MAKE) --no-print-directory check_handoff_lp
	$(MAKE) --no-print-directory check_handoff_bad_lp
	$(MAKE) --no-print-directory eight_gds
	$(MAKE) --no-print-directory eight_clock_check
	$(MAKE) --no-print-directory views_1k
	$(MAKE) --no-print-directory handoff_1k
	$(MAKE) --no-print-directory check_handoff_1k
	$(MAKE) --no-print-directory check_handoff_bad_1k

handoff_sets:
	$(call handoff_set,$(HANDOFF_BASE),$(VIEWS_DIR),$(HANDOFF_VIEWS) $(HANDOFF_SDC),A)
	$(call handoff_set,$(HANDOFF_B),$(ECO_B)/views,$(HANDOFF_VIEWS) $(HANDOFF_SDC_B),B)

check_handoff:
	$(HANDOFF_CHECK_BASE) > $(HANDOFF_DIR)/check_$(DESIGN).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(DESIGN).log; exit $$status
	$(HANDOFF_CHECK_B) > $(HANDOFF_DIR)/check_$(DESIGN)_b.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/check_$(DESIGN)_b.log; exit $$status

# ------------------------------------------------------------------------------
# Bad sets
# ------------------------------------------------------------------------------
# Each case is a built set with one fault, made at test time. The check must
# fail on it with exactly the lines that the case's file begins, one each.
HANDOFF_BAD       := tests/cases/views_bad_handoff
HANDOFF_BAD_WORK  := $(HANDOFF_DIR)/bad
HANDOFF_TOPMETAL2 := $(shell awk '$$1 == "TopMetal2" { print $$3; exit }' $(VIEWS_LAYER_MAP) 2>/dev/null)

# target name, case, source set, pin rules, layout folder, mode file, shift
# mode file. The edges case is the base set taken for revision B. The base's
# shift cases are named base_shift_* beside revision C's shift_* cases of the
# same faults, and expect the same lines.
HANDOFF_BAD_CASES := \
    edges:edges:$(HANDOFF_BASE):b:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    order:order:$(HANDOFF_B):b:$(ECO_B):$(SDC_B_FUNC):$(SDC_B_SHIFT) \
    topmetal2:topmetal2:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    budget:budget:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    insertion:insertion:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    corners:corners:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    manifest:manifest:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    base_shift_budget:shift_budget:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    base_shift_corners:shift_corners:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT) \
    base_shift_func:shift_func:$(HANDOFF_BASE):base:$(BUILD):$(SDC_FUNC):$(SDC_SHIFT)

define handoff_bad_case
check_handoff_bad: check_handoff_bad_$(1)
.PHONY: check_handoff_bad_$(1)
check_handoff_bad_$(1):
	@test -n "$(HANDOFF_TOPMETAL2)" || { echo "no TopMetal2 layer in $(VIEWS_LAYER_MAP)"; exit 1; }
	@$(PYTHON) $(HANDOFF_BAD)/derive.py $(2) --source $(3) --clock-report $(5)/reports/12_clock_check.rpt \
	    --output $(HANDOFF_BAD_WORK)/$(1) --design $(DESIGN) --layer $(HANDOFF_TOPMETAL2)
	@if $$(call views_check,$(HANDOFF_BAD_WORK)/$(1)/views,$(5),$(if $(filter $(HANDOFF_B),$(3)),$(HANDOFF_SDC_B),$(HANDOFF_SDC)),$(notdir $(6)),$(4),$(HANDOFF_BAD_WORK)/$(1)/12_clock_check.rpt) \
	        $$(call views_check_shift,$(HANDOFF_BAD_WORK)/$(1)/views,$(notdir $(7))) \
	        --manifest $(HANDOFF_BAD_WORK)/$(1)/views/MANIFEST.txt > $(HANDOFF_BAD_WORK)/$(1)/check.log 2>&1; then \
	    echo "check_views passed the bad set $(1)"; cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD_WORK)/$(1)/check.log > $(HANDOFF_BAD_WORK)/$(1)/failures.txt || true
	@while IFS= read -r line; do \
	    test "$$$$(grep -cF -- "$$$$line" $(HANDOFF_BAD_WORK)/$(1)/failures.txt)" = 1 || \
	        { echo "check_views on the bad set $(1) did not fail once with: $$$$line"; \
	          cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; }; \
	done < $(HANDOFF_BAD)/$(2).txt
	@test "$$$$(wc -l < $(HANDOFF_BAD_WORK)/$(1)/failures.txt)" = "$$$$(wc -l < $(HANDOFF_BAD)/$(2).txt)" || \
	    { echo "check_views on the bad set $(1) failed for another reason too"; \
	      cat $(HANDOFF_BAD_WORK)/$(1)/check.log; exit 1; }
	@echo "check_views rejects the bad set $(1): $$$$(head -n 1 $(HANDOFF_BAD_WORK)/$(1)/failures.txt)"
endef

handoff_bad_word = $(word $(1),$(subst :, ,$(2)))
$(foreach case,$(HANDOFF_BAD_CASES),$(eval $(call handoff_bad_case,$(call handoff_bad_word,1,$(case)),$(call handoff_bad_word,2,$(case)),$(call handoff_bad_word,3,$(case)),$(call handoff_bad_word,4,$(case)),$(call handoff_bad_word,5,$(case)),$(call handoff_bad_word,6,$(case)),$(call handoff_bad_word,7,$(case)))))
