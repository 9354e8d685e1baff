# ==============================================================================
# eight_macro.mk - eight-macro derivative on 1,024-word macros
# ==============================================================================

EIGHT              := marcy_syn_1k
EIGHT_BUILD        := $(dir $(BUILD))$(EIGHT)
EIGHT_SRC          := $(EIGHT_BUILD)/src
EIGHT_DESIGN       := eight_macro/design.json
SIGNOFF_CONFIG_1K  := signoff/marcy_syn_1k.toml

EIGHT_PATCHES      := eco/rev_c/rtl.patch eco/rev_c/tb.patch eco/rev_d/rtl.patch eco/rev_d/tb.patch \
                      eight_macro/rtl.patch eight_macro/tb.patch
RTL_FILES_1K       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EIGHT_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
EIGHT_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*) $(EIGHT_PATCHES)

$(eval $(call content_stamp,eight_src,$(EIGHT_SOURCES),patches=$(EIGHT_PATCHES)))

$(EIGHT_SRC)/applied: $(call stamp_of,eight_src)
	rm -rf $(EIGHT_SRC)
	mkdir -p $(EIGHT_SRC)
	cp -r rtl tb $(EIGHT_SRC)/
	@for patch in $(EIGHT_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(EIGHT_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(RTL_FILES_1K): $(EIGHT_SRC)/applied ;

.PHONY: eight_src
eight_src: $(EIGHT_SRC)/applied

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
BENCH_CHECKS_1K ?= lock,design,bench

.PHONY: bench_1k
bench_1k: $(EIGHT_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1K) -j $(THREADS) --only $(BENCH_CHECKS_1K) --out $(SIGNOFF_OUT)/bench_1k

# ------------------------------------------------------------------------------
# Pin and spare plan
# ------------------------------------------------------------------------------
# Generated from the base's final DEF and revision C's spare set, and
# committed. Each interface keeps the base's pins and order and moves along
# its edge: the ring under the west strip, the test pins under the array
# column and the syndromes down the east edge into the stream region. The
# weight pins keep the base's place along the north edge, and the east and
# north pins follow the die edge. 32 of revision C's 40 spare clusters make
# about 1% of the instances.
EIGHT_PLAN        := eight_macro/footprint.txt
EIGHT_SETTINGS    := eight_macro/settings.tcl
EIGHT_MACRO_PLAN  := eight_macro/macros.tcl
EIGHT_PLAN_SOURCE := $(BUILD)/12_final.def
EIGHT_PLAN_ARGS := \
    --die 2326560 1557360 --core-origin 10080 11340 --site 480 3780 \
    --shift 'ring_*=-105600' --shift 'test_mode,scan_*=825600' --shift 'syn_*=-110040' --clusters 32 \
    --region west        0.0    0.0  120.0  873.0 4 \
    --region bank_w    120.0  401.0  805.0  487.0 2 \
    --region bank_e   1266.0  401.0 1952.0  487.0 2 \
    --region array     806.0    0.0 1266.0  873.0 6 \
    --region band      120.0  873.0 2306.0  960.0 5 \
    --region north_w   360.0 1297.0 1198.0 1535.0 2 \
    --region east     1952.0    0.0 2306.0  960.0 5 \
    --region hinge    1983.0  960.0 2306.0 1297.0 2 \
    --region north_e  1198.0 1297.0 2046.0 1535.0 4

.PHONY: eight_plan
eight_plan: $(EIGHT_PLAN_SOURCE)
	$(PYTHON) scripts/compact_plan.py --def $(EIGHT_PLAN_SOURCE) \
	    --source-name "the base's final DEF (build/marcy_syn/12_final.def)" \
	    --spares $(GRADE_PLAN) $(EIGHT_PLAN_ARGS) --output $(EIGHT_PLAN)

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
# The base's scripts in the derivative's folder, on the derivative's RTL copy
# at two layers per pass and its three macro types. The macros stand in rows
# of the derivative's own (eight_macro/macros.tcl, named in its settings),
# and the read ports keep the local clock targets of the speed grade.
EIGHT_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                RM_IHPSG13_2P_1024x32_c2_bm_bist
EIGHT_SRAM_LEFS := $(foreach macro,$(EIGHT_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

EIGHT_SETTINGS_LINE := settings=$(EIGHT_SETTINGS) pins=$(EIGHT_PLAN) spares=$(EIGHT_PLAN) macros=$(EIGHT_MACROS) \
                       local_targets=1 routed_eco=1

$(eval $(call content_stamp,eight_flow,$(EIGHT_PLAN) $(EIGHT_SETTINGS) $(EIGHT_MACRO_PLAN),$(EIGHT_SETTINGS_LINE)))

EIGHT_MAKE = LAYOUT_SETTINGS=$(EIGHT_SETTINGS) PIN_PLAN=$(EIGHT_PLAN) SPARE_PLAN=$(EIGHT_PLAN) \
    LOCAL_CLOCK_TARGETS=1 ROUTED_ECO=1 \
    $(MAKE) --no-print-directory BUILD=$(EIGHT_BUILD) LAYERS_PER_PASS=2 SRAM_MACROS="$(EIGHT_MACROS)" \
    RTL_FILES="$(RTL_FILES_1K)" SYNTH_NETLIST=$(EIGHT_BUILD)/1_synth.v \
    SYNTH_REPORTS=$(EIGHT_BUILD)/reports/synth SYNTH_STAGES=$(EIGHT_BUILD)/synth_stages \
    FLOW_SETTINGS_STAMP=$(call stamp_of,eight_flow)

EIGHT_STAGES := synth floorplan scan_swap pins pdn gpl scan_stitch place cts grt route eco final gds equiv

define eight_stage
.PHONY: eight_$(1)
eight_$(1): eight_src $(call stamp_of,eight_flow)
	@echo "$(EIGHT): $(1)"
	@$$(EIGHT_MAKE) $(1)
endef
$(foreach stage,$(EIGHT_STAGES),$(eval $(call eight_stage,$(stage))))

# ------------------------------------------------------------------------------
# Clock check
# ------------------------------------------------------------------------------
# The derivative's clock check (eight_macro/checks.mk) adds the macro clock
# slew bound to the base's bounds and the read ports' local targets.
.PHONY: eight_clock_check
eight_clock_check: eight_final
	@echo "$(EIGHT): $@"
	@$(MAKE) --no-print-directory clock_check_1k

# ------------------------------------------------------------------------------
# Early checks
# ------------------------------------------------------------------------------
.PHONY: early_1k
early_1k: eight_place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1K) -j $(THREADS) --early $(EIGHT_BUILD)/8_place.def --out $(SIGNOFF_OUT)/early_1k

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
.PHONY: eight_scan_shift eight_fourstate
eight_scan_shift: eight_final
	$(PYTHON) scripts/scan_shift.py $(EIGHT_BUILD)/12_final.v --chains 8 --spares spare_

eight_fourstate: $(EIGHT_SRC)/applied
	DESIGN_FILE=$(EIGHT_DESIGN) FOURSTATE_BUILD=$(dir $(BUILD))tb/fourstate_1k bash tests/fourstate.sh

# ------------------------------------------------------------------------------
# Regions, channel and band use
# ------------------------------------------------------------------------------
# Local density of each region and the nets across each cut, in um of the
# die. The densities read any stage's DEF (EIGHT_USE_DEF), the cuts only a
# routed one.
EIGHT_DENSITY_REGIONS := \
    --region array_column   815.57   26.46 1276.32  884.33 --region band           130.08  884.33 2316.48  971.46 \
    --region east_region   1961.81   11.34 2316.48  971.46 --region hinge         1992.64  971.46 2316.48 1307.92 \
    --region north_fold    1210.08 1307.92 2316.48 1546.02 --region north_west     366.88 1307.92 1210.08 1546.02 \
    --region west_strip      10.08   11.34  130.08  971.46 --region ct_channel     130.08 1162.80  366.88 1236.06 \
    --region bank_channel_w 130.08  411.83  815.57  498.96 --region bank_channel_e 1276.32 411.83 1961.81 498.96
EIGHT_CUTS := \
    --cut bank_w_mouth       x  812.00  411.83  498.96 --cut bank_e_mouth       x 1280.00  411.83  498.96 \
    --cut band_array_west    x  812.00  884.33  971.46 --cut band_array_east    x 1280.00  884.33  971.46 \
    --cut band_east          x 1958.00  884.33  971.46 --cut ct_channel_mouth   x  370.00 1162.80 1236.06 \
    --cut weight_gap         y 1140.00 1167.52 1208.16 --cut hinge_foot         y  975.00 1992.64 2316.48 \
    --cut north_strip_split  x 1210.08 1307.92 1546.02 \
    --adjustment Metal2 0.40 --adjustment Metal3 0.30 --adjustment Metal4 0.15 --adjustment Metal5 0.15
EIGHT_USE_DEF ?= $(EIGHT_BUILD)/12_final.def

.PHONY: eight_density eight_use
eight_density:
	@mkdir -p $(EIGHT_BUILD)/reports
	$(PYTHON) scripts/cut_use.py --def $(EIGHT_USE_DEF) --lef $(CELL_LEF) $(EIGHT_SRAM_LEFS) $(EIGHT_DENSITY_REGIONS)

eight_use: eight_final
	@mkdir -p $(EIGHT_BUILD)/reports
	$(PYTHON) scripts/cut_use.py --def $(EIGHT_BUILD)/12_final.def --lef $(CELL_LEF) $(EIGHT_SRAM_LEFS) \
	    $(EIGHT_DENSITY_REGIONS) $(EIGHT_CUTS) > $(EIGHT_BUILD)/reports/12_use.rpt; \
	    status=$$?; cat $(EIGHT_BUILD)/reports/12_use.rpt; exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Units with the regions outlined, the spares marked and the pins on the die
# edge, of the routed layout or, with EIGHT_PICTURE_STAGE, of another stage.
EIGHT_REGIONS := \
    --region "west strip" 10.08 11.34 130.08 971.46 --region "array column" 815.57 26.46 1276.32 884.33 \
    --region band 130.08 884.33 2316.48 971.46 --region "east region" 1961.81 11.34 2316.48 971.46 \
    --region hinge 1992.64 971.46 2316.48 1307.92 --region "north strip, fold unit" 1210.08 1307.92 2316.48 1546.02 \
    --region "north strip, weights" 366.88 1307.92 1210.08 1546.02 --region gap 1167.52 971.46 1208.16 1307.92
EIGHT_PICTURE_STAGE ?= 12_final

# The derivative's own make has its folder as BUILD and takes the base rule.
ifneq ($(abspath $(EIGHT_BUILD)),$(abspath $(BUILD)))
$(EIGHT_BUILD)/reports/$(EIGHT_PICTURE_STAGE)_units.png: $(EIGHT_BUILD)/$(EIGHT_PICTURE_STAGE).def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/unit_picture.py --lef $(CELL_LEF) $(EIGHT_SRAM_LEFS) --def $< \
	    --title "marcy_syn eight-macro derivative" --mark "spare cells" 00a0ff '^spare_' \
	    --mark "read port clock pads" d00000 '^clock_macro_' $(EIGHT_REGIONS) --output $@
endif

.PHONY: eight_picture
eight_picture: $(EIGHT_BUILD)/reports/$(EIGHT_PICTURE_STAGE)_units.png

include eight_macro/floorplan.mk

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# What the sign-off command does not measure, on the derivative: insertion,
# skew, macro clock slew and the read ports' clock offsets; the floorplan,
# pins and layers; scan shift through the eight chains; the four-state run;
# equivalence; the bench patch's scope; the unchanged units; the model's
# derivative checks; and the proofs behind its surviving mutants.
EIGHT_OWN_CHECKS ?= eight_clock_check clock_check_bad_1k check_floorplan_1k test_check_floorplan_1k eight_floorplan_bad \
                    eight_scan_shift eight_fourstate eight_equiv check_bench_patch check_bench_patch_bad \
                    check_unchanged_1k check_unchanged_1k_bad model_1k model_1k_selftest \
                    proof_pass_sched_1k proof_mutant14_1k

.PHONY: own_checks_1k
own_checks_1k:
	@failed=""; \
	for check in $(EIGHT_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "EIGHT-MACRO OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "EIGHT-MACRO OWN CHECKS PASSED: $(EIGHT_OWN_CHECKS)"

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------
# The derivative's sign-off power against revision C's from the same run,
# both from sign-off's instance tables alone, without access counts.
EIGHT_POWER := $(EIGHT_BUILD)/reports/power

.PHONY: power_1k
power_1k:
	@mkdir -p $(dir $(EIGHT_POWER))
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/marcy_syn_1k/power/instances.tsv --without-accesses \
	    --macro-copies bank=4,weight=2 --json $(EIGHT_POWER)_marcy_syn_1k.json > $(EIGHT_POWER)_marcy_syn_1k.txt || \
	    { cat $(EIGHT_POWER)_marcy_syn_1k.txt; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/marcy_syn_c/power/instances.tsv --without-accesses \
	    --json $(EIGHT_POWER)_marcy_syn_c.json > $(EIGHT_POWER)_marcy_syn_c.txt || \
	    { cat $(EIGHT_POWER)_marcy_syn_c.txt; exit 1; }
	@echo "power_1k: $(EIGHT_POWER)_marcy_syn_1k.txt $(EIGHT_POWER)_marcy_syn_c.txt"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Path families of the derivative's sign-off at every corner of both modes,
# with the leading endpoints of the main cases timed again on its routed
# database.
EIGHT_SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/marcy_syn_1k

.PHONY: eight_paths
eight_paths:
	@$(EIGHT_MAKE) SIGNOFF_REPORTS=$(EIGHT_SIGNOFF_REPORTS) PATHS_SUMMARY_FLAGS=--all-corners paths
