# ==============================================================================
# compact.mk - compact derivative: revision C in a smaller outline
# ==============================================================================
# Included by the top Makefile after the speed grade's rules. The derivative
# runs the same synthesis and layout scripts as the base in a build folder of
# its own, with revision C's RTL copy, the base's mode files and four things
# set for it: the footprint settings (compact/settings.tcl), the pin plan and
# the spare set (both in compact/footprint.txt), and the repair on the routed
# database.

COMPACT            := marcy_syn_compact
COMPACT_BUILD      := $(dir $(BUILD))$(COMPACT)
COMPACT_SRC        := $(COMPACT_BUILD)/src
COMPACT_DESIGN     := compact/design.json
COMPACT_PLAN       := compact/footprint.txt
COMPACT_SETTINGS   := compact/settings.tcl
SIGNOFF_CONFIG_D   := signoff/marcy_syn_compact.toml
SDC_D_FUNC         := constraints/marcy_syn_func.sdc
SDC_D_SHIFT        := constraints/marcy_syn_shift.sdc

COMPACT_PATCHES    := eco/rev_c/rtl.patch eco/rev_c/tb.patch
RTL_FILES_D         = $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Pin and spare plan
# ------------------------------------------------------------------------------
# Generated from the base's final DEF and revision C's spare set, and
# committed. Each interface keeps the base's pins and order and moves along
# its edge: the weights to the north edge above the west strip, the ring
# under the west strip and the test pins under the array column. The east
# and north pins follow the die edge, and the west pins stay.
COMPACT_PLAN_SOURCE := $(BUILD)/12_final.def
COMPACT_PLAN_ARGS := \
    --die 2476800 1663200 --core-origin 10080 11340 --site 480 3780 \
    --shift 'wt_*=-308640' --shift 'ring_*=-105600' --shift 'test_mode,scan_*=825600' \
    --region west     0.0    0.0  120.0 1640.0 5 \
    --region bank_w0  120.0  235.0  805.0  317.0 2 \
    --region bank_w1  120.0  768.0  805.0  850.0 2 \
    --region bank_e0 1310.0  235.0 1996.0  317.0 2 \
    --region bank_e1 1310.0  768.0 1996.0  850.0 2 \
    --region array_w  805.0    0.0 1058.0 1070.0 4 \
    --region array_e 1058.0    0.0 1310.0 1070.0 4 \
    --region band     120.0 1070.0 1996.0 1149.0 5 \
    --region channel  128.0 1340.0 2066.0 1444.0 4 \
    --region east_w  1996.0    0.0 2226.0 1640.0 5 \
    --region east_e  2226.0    0.0 2456.0 1640.0 5

.PHONY: compact_plan
compact_plan: $(COMPACT_PLAN_SOURCE)
	$(PYTHON) scripts/compact_plan.py --def $(COMPACT_PLAN_SOURCE) \
	    --source-name "the base's final DEF (build/marcy_syn/12_final.def)" \
	    --spares $(GRADE_PLAN) $(COMPACT_PLAN_ARGS) --output $(COMPACT_PLAN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
COMPACT_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(COMPACT_PATCHES)

$(eval $(call content_stamp,compact_src,$(COMPACT_SOURCES),patches=$(COMPACT_PATCHES)))

$(COMPACT_SRC)/applied: $(call stamp_of,compact_src)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: compact_src
compact_src: $(COMPACT_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
COMPACT_SETTINGS_LINE := settings=$(COMPACT_SETTINGS) pins=$(COMPACT_PLAN) spares=$(COMPACT_PLAN) routed_eco=1

$(eval $(call content_stamp,compact_flow,$(COMPACT_PLAN) $(COMPACT_SETTINGS),$(COMPACT_SETTINGS_LINE)))

COMPACT_MAKE = LAYOUT_SETTINGS=$(COMPACT_SETTINGS) PIN_PLAN=$(COMPACT_PLAN) SPARE_PLAN=$(COMPACT_PLAN) ROUTED_ECO=1 \
    $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) SDC_FUNC=$(SDC_D_FUNC) SDC_SHIFT=$(SDC_D_SHIFT) \
    RTL_FILES="$(RTL_FILES_D)" SYNTH_NETLIST=$(COMPACT_BUILD)/1_synth.v \
    SYNTH_REPORTS=$(COMPACT_BUILD)/reports/synth SYNTH_STAGES=$(COMPACT_BUILD)/synth_stages \
    FLOW_SETTINGS_STAMP=$(call stamp_of,compact_flow)

COMPACT_STAGES := synth floorplan place cts grt route final gds equiv

define compact_stage
.PHONY: compact_$(1)
compact_$(1): compact_src $(call stamp_of,compact_flow)
	@echo "$(COMPACT): $(1)"
	@$$(COMPACT_MAKE) $(1)
endef
$(foreach stage,$(COMPACT_STAGES),$(eval $(call compact_stage,$(stage))))

# ------------------------------------------------------------------------------
# Clock check
# ------------------------------------------------------------------------------
.PHONY: compact_clock_check
compact_clock_check: compact_final
	@echo "$(COMPACT): $@"
	@$(COMPACT_MAKE) -o $(COMPACT_BUILD)/12_final.odb clock_check

# ------------------------------------------------------------------------------
# Bench and early checks
# ------------------------------------------------------------------------------
BENCH_CHECKS_D ?= lock,design,bench

.PHONY: bench_compact early_compact
bench_compact: $(COMPACT_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_D) -j $(THREADS) --only $(BENCH_CHECKS_D) --out $(SIGNOFF_OUT)/bench_compact

early_compact: compact_place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_D) -j $(THREADS) --early $(COMPACT_BUILD)/8_place.def --out $(SIGNOFF_OUT)/early_compact

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# What the sign-off command does not measure, on the derivative: insertion,
# skew and clock slew; the floorplan, pins and layers; scan shift through
# the eight chains of the routed netlist; the four-state run; and the
# equivalence of the synthesized and placed netlists with the RTL.
.PHONY: compact_scan_shift compact_fourstate own_checks_compact
compact_scan_shift: compact_final
	$(PYTHON) scripts/scan_shift.py $(COMPACT_BUILD)/12_final.v --chains 8 --spares spare_

compact_fourstate: $(COMPACT_SRC)/applied
	DESIGN_FILE=$(COMPACT_DESIGN) FOURSTATE_BUILD=$(dir $(BUILD))tb/fourstate_compact bash tests/fourstate.sh

COMPACT_OWN_CHECKS ?= compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact \
                      compact_scan_shift compact_fourstate compact_equiv

own_checks_compact:
	@failed=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "COMPACT OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "COMPACT OWN CHECKS PASSED: $(COMPACT_OWN_CHECKS)"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Path families of the derivative's sign-off at every corner of both modes,
# with the leading endpoints of the four main cases timed again on its
# routed database.
COMPACT_SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/marcy_syn_compact

.PHONY: compact_paths
compact_paths:
	@$(COMPACT_MAKE) SIGNOFF_REPORTS=$(COMPACT_SIGNOFF_REPORTS) PATHS_SUMMARY_FLAGS=--all-corners paths

# ------------------------------------------------------------------------------
# Channel and band use
# ------------------------------------------------------------------------------
# Nets across each cut of the routed layout against the adjusted tracks, and
# the local density of each region, in um of the die.
COMPACT_CUTS := \
    --cut band_west_corner   x  810.00 1081.61 1160.46 --cut band_at_gap        x 1232.00 1081.61 1160.46 \
    --cut band_east          x 1700.00 1081.61 1160.46 \
    --cut bank_w_lower_mouth x  810.00  246.23  328.86 --cut bank_w_upper_mouth x  810.00  779.21  861.84 \
    --cut bank_e_lower_mouth x 1325.00  246.23  328.86 --cut bank_e_upper_mouth x 1325.00  779.21  861.84 \
    --cut ciphertext_channel x  381.00 1351.80 1455.30 --cut weight_channel     x  800.00 1351.80 1455.30 \
    --cut weight_gap         y 1400.00 1171.84 1292.16 \
    --adjustment Metal2 0.40 --adjustment Metal3 0.30 --adjustment Metal4 0.15 --adjustment Metal5 0.15
COMPACT_DENSITY_REGIONS := \
    --region array_column   815.57   26.46 1320.48 1081.61 --region east_region  2006.00  11.34 2466.72 1651.86 \
    --region band           130.08 1081.61 2006.00 1160.46 --region west_strip     10.08  11.34  130.08 1160.46 \
    --region weight_channel 138.24 1351.80 2076.64 1455.30

.PHONY: compact_use
compact_use: compact_final
	@mkdir -p $(COMPACT_BUILD)/reports
	$(PYTHON) scripts/cut_use.py --def $(COMPACT_BUILD)/12_final.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	    $(COMPACT_DENSITY_REGIONS) $(COMPACT_CUTS) > $(COMPACT_BUILD)/reports/12_use.rpt; \
	    status=$$?; cat $(COMPACT_BUILD)/reports/12_use.rpt; exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
COMPACT_REGIONS := \
    --region "west strip" 10.08 11.34 130.08 1081.61 --region "array column" 815.57 26.46 1320.48 1081.61 \
    --region band 130.08 1081.61 2006.00 1160.46 --region "east region" 2006.00 11.34 2466.72 1651.86 \
    --region gap 1171.84 1160.46 1292.16 1646.64
ifneq ($(abspath $(COMPACT_BUILD)),$(abspath $(BUILD)))
$(COMPACT_BUILD)/reports/12_final_units.png: $(COMPACT_BUILD)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(UNIT_PICTURE) --def $< --title "marcy_syn compact derivative" \
	    --mark "spare cells" 00a0ff '^spare_' $(COMPACT_REGIONS) --output $@
endif

.PHONY: compact_picture
compact_picture: $(COMPACT_BUILD)/reports/12_final_units.png
