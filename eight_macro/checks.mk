# ==============================================================================
# checks.mk - eight-macro derivative floorplan and clock checks
# ==============================================================================
# Included after eight_macro/eight_macro.mk, whose build folder, settings and
# macros it takes, and after compact/floorplan.mk, whose comparison of
# failure lines it uses. The layout is checked as built, so no rule here
# starts a stage of the flow.

EIGHT_SETTINGS       ?= eight_macro/settings.tcl
EIGHT_SDC_FUNC       ?= constraints/marcy_syn_func.sdc
EIGHT_SDC_SHIFT      ?= constraints/marcy_syn_shift.sdc

# Kit views of the derivative's macros
EIGHT_MACROS         ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                        RM_IHPSG13_2P_1024x32_c2_bm_bist
EIGHT_SRAM_LEFS      ?= $(foreach macro,$(EIGHT_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
EIGHT_SRAM_LIBS_SLOW ?= $(foreach macro,$(EIGHT_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
EIGHT_SRAM_LIBS_FAST ?= $(foreach macro,$(EIGHT_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The layout rules, check_floorplan_1k, check_floorplan_1k_place and the bad
# layout's eight_floorplan_bad, stand in eight_macro/floorplan.mk.
EIGHT_FLOORPLAN_BAD  := tests/cases/floorplan_bad_1k
EIGHT_FLOORPLAN_WORK ?= $(EIGHT_BUILD)/floorplan_check

# The bad settings grow the outline past the area goal and the aspect range.
# No layout is read.
.PHONY: test_check_floorplan_1k
test_check_floorplan_1k:
	@mkdir -p $(EIGHT_FLOORPLAN_WORK)
	@if $(PYTHON) scripts/check_floorplan.py --eight-macro --settings $(FLOW_DIR)/settings.tcl $(EIGHT_SETTINGS) \
	        $(EIGHT_FLOORPLAN_BAD)/settings.tcl > $(EIGHT_FLOORPLAN_WORK)/outline_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad eight-macro outline"; exit 1; \
	fi
	@grep "^FAIL" $(EIGHT_FLOORPLAN_WORK)/outline_bad.log > $(EIGHT_FLOORPLAN_WORK)/outline_bad_failures.txt || true
	@$(call compact_failures_match,$(EIGHT_FLOORPLAN_WORK),outline_bad,$(EIGHT_FLOORPLAN_BAD)/expected.txt)
	@echo "check_floorplan rejects the outline of $(EIGHT_FLOORPLAN_BAD)"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# Insertion, skew and clock slew as for the base, the speed grade's local
# targets of the read ports, and the slew at every macro clock pin at slow.
# The report is the one that the views check reads.
EIGHT_MAX_MACRO_CLOCK_SLEW_NS := 0.200
EIGHT_CLOCK_REPORT   ?= $(EIGHT_BUILD)/reports/12_clock_check.rpt
EIGHT_CLOCK_BAD      := tests/cases/clock_bad_1k

EIGHT_CLOCK_CHECK = $(PYTHON) scripts/clock_check.py --def $(EIGHT_BUILD)/12_final.def \
    --lef $(TECH_LEF) $(CELL_LEF) $(EIGHT_SRAM_LEFS) \
    --liberty-slow $(PDK_LIB_SLOW) $(EIGHT_SRAM_LIBS_SLOW) \
    --liberty-fast $(PDK_LIB_FAST) $(EIGHT_SRAM_LIBS_FAST) \
    --rules $(RCX_RULES) --pnr-run "$(PNR_RUN)" \
    --max-insertion $(CLOCK_MAX_INSERTION_NS) --max-skew $(CLOCK_MAX_SKEW_NS) \
    --local-targets $(FLOW_DIR)/local_skew.tcl --max-macro-clock-slew $(EIGHT_MAX_MACRO_CLOCK_SLEW_NS)

.PHONY: clock_check_1k clock_check_bad_1k
clock_check_1k:
	@test -f $(EIGHT_BUILD)/12_final.def || { echo "clock_check_1k: $(EIGHT_BUILD)/12_final.def is missing"; exit 1; }
	@mkdir -p $(dir $(EIGHT_CLOCK_REPORT))
	$(EIGHT_CLOCK_CHECK) --mode func $(EIGHT_SDC_FUNC) --mode shift $(EIGHT_SDC_SHIFT) \
	    --work $(EIGHT_BUILD)/clock_check > $(EIGHT_CLOCK_REPORT) 2>&1; \
	    status=$$?; cat $(EIGHT_CLOCK_REPORT); exit $$status

# The bad case bounds the macro clock slew at 10 ps and puts the read ports'
# window before the macro's clock edge, so both must fail on any tree.
clock_check_bad_1k:
	@test -f $(EIGHT_BUILD)/12_final.def || { echo "clock_check_bad_1k: $(EIGHT_BUILD)/12_final.def is missing"; exit 1; }
	@mkdir -p $(EIGHT_BUILD)/reports
	@if $(EIGHT_CLOCK_CHECK) --limits $(EIGHT_CLOCK_BAD)/limits.toml --mode func $(EIGHT_SDC_FUNC) \
	        --work $(EIGHT_BUILD)/clock_check_bad > $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt 2>&1; then \
	    echo "clock_check passed a bad input"; cat $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt; exit 1; \
	fi
	@while IFS= read -r line; do \
	    grep -qF -- "$$line" $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt || \
	        { echo "clock_check failed without: $$line"; cat $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt; exit 1; }; \
	done < $(EIGHT_CLOCK_BAD)/expected.txt
	@echo "clock_check rejects $(EIGHT_CLOCK_BAD): $$(grep -c '^FAIL func slow: local target' \
	    $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt) local targets, $$(grep '^FAIL func slow: macro clock slew' \
	    $(EIGHT_BUILD)/reports/12_clock_check_bad.rpt | sed 's/^FAIL func slow: //')"
