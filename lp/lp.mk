# ==============================================================================
# lp.mk - low-power revision: revision C's function with clock gates
# ==============================================================================
# Included by the top Makefile after the compact derivative's rules. The
# revision runs the base's synthesis and layout scripts in a build folder of
# its own, in revision C's footprint and at its period.

LP                := marcy_syn_lp
LP_BUILD          := $(dir $(BUILD))$(LP)
LP_SRC            := $(LP_BUILD)/src
LP_DESIGN         := lp/design.json
LP_PLAN           := grade_130/footprint_c.txt
SIGNOFF_CONFIG_LP := signoff/marcy_syn_lp.toml
SDC_LP_FUNC       := $(SDC_B_FUNC)
SDC_LP_SHIFT      := $(SDC_B_SHIFT)
SDC_LP_FILES      := $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FILES)

LP_PATCH          := lp/rtl.patch
LP_PATCHES        := eco/rev_c/rtl.patch eco/rev_c/tb.patch $(LP_PATCH)
RTL_FILES_LP       = $(addprefix $(LP_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Revision C's patches and then the low-power patch on the frozen RTL and
# bench, made again whenever a patch or a frozen source changes in content.
# A missing or empty low-power patch is left out, and the copy is then
# revision C's, so the stamp takes the patch only while it exists.
#
# Only the top make has these rules. The revision's own make reads the copy
# as its RTL, and the lockstep rules hang the copy's files on the marker, so
# the copy would be a prerequisite of itself there.
ifneq ($(abspath $(LP_BUILD)),$(abspath $(BUILD)))
LP_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(filter-out $(LP_PATCH),$(LP_PATCHES)) \
              $(wildcard $(LP_PATCH))

$(eval $(call content_stamp,lp_src,$(LP_SOURCES),patches=$(LP_PATCHES)))

$(LP_SRC)/applied: $(call stamp_of,lp_src)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "$$patch is missing or empty and is left out"; continue; fi; \
	    patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
endif

.PHONY: lp_src
lp_src: $(LP_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
# Revision C's pin plan and spare set, the base's macro places and the repair
# on the routed database. The layout settings that the scripts take from
# outside are stamped by content, and every stage depends on the stamp.
#
# A root pad (flow/cts.tcl) delays every sink alike, and so brings a tree
# that comes out early to within 0.05 ns of revision C's slow model
# insertion of 2.657 ns. It stays empty while the tree is not early.
LP_ROOT_PAD     ?=

# With 30% in hand on global routes, the compact derivative's long read
# crossbar nets came out at up to 3.05 ns against the slew limit of 2.51 ns
# once the routed layout was extracted as sign-off scales it, and its routed
# repair found 12 slew and 56 capacitance misses. The revision repairs with
# 50% in hand before detailed routing.
LP_SLEW_MARGIN  := 50
LP_CAP_MARGIN   := 50

LP_SETTINGS := pins=$(LP_PLAN) spares=$(LP_PLAN) root_pad=$(LP_ROOT_PAD) routed_eco=1 \
               slew_margin=$(LP_SLEW_MARGIN) cap_margin=$(LP_CAP_MARGIN) gate_tap=split balance=latest pad=sg13g2_buf_2

LP_LAYOUT_SETTINGS := lp/settings.tcl

$(eval $(call content_stamp,lp_flow,$(LP_PLAN) $(LP_LAYOUT_SETTINGS),$(LP_SETTINGS)))

LP_MAKE = LAYOUT_SETTINGS=$(LP_LAYOUT_SETTINGS) PIN_PLAN=$(LP_PLAN) SPARE_PLAN=$(LP_PLAN) CLOCK_ROOT_PAD=$(LP_ROOT_PAD) ROUTED_ECO=1 CLOCK_GATE_TAP=split CLOCK_BALANCE=latest CLOCK_PAD_CELL=sg13g2_buf_2 \
    GLOBAL_ROUTE_SLEW_MARGIN=$(LP_SLEW_MARGIN) GLOBAL_ROUTE_CAP_MARGIN=$(LP_CAP_MARGIN) \
    $(MAKE) --no-print-directory BUILD=$(LP_BUILD) SDC_FUNC=$(SDC_LP_FUNC) SDC_SHIFT=$(SDC_LP_SHIFT) \
    RTL_FILES="$(RTL_FILES_LP)" SYNTH_NETLIST=$(LP_BUILD)/1_synth.v \
    SYNTH_REPORTS=$(LP_BUILD)/reports/synth SYNTH_STAGES=$(LP_BUILD)/synth_stages \
    FLOW_SETTINGS_STAMP=$(call stamp_of,lp_flow)

LP_STAGES := synth floorplan scan_swap pins pdn gpl scan_stitch place cts grt route eco final gds equiv

define lp_stage
.PHONY: lp_$(1)
lp_$(1): lp_src $(call stamp_of,lp_flow)
	@echo "$(LP): $(1)"
	@$$(LP_MAKE) $(1)
endef
$(foreach stage,$(LP_STAGES),$(eval $(call lp_stage,$(stage))))

# ------------------------------------------------------------------------------
# Clock check
# ------------------------------------------------------------------------------
# Insertion, skew and clock slew on the extracted layout, with the limits of
# the released revisions
.PHONY: lp_clock_check
lp_clock_check: lp_final
	@echo "$(LP): $@"
	@$(LP_MAKE) -o $(LP_BUILD)/12_final.odb clock_check

# ------------------------------------------------------------------------------
# Bench and early checks
# ------------------------------------------------------------------------------
BENCH_CHECKS_LP ?= lock,design,bench

.PHONY: bench_lp early_lp
bench_lp: $(LP_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_LP) -j $(THREADS) --only $(BENCH_CHECKS_LP) --out $(SIGNOFF_OUT)/bench_lp

early_lp: lp_place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_LP) -j $(THREADS) --early $(LP_BUILD)/8_place.def --out $(SIGNOFF_OUT)/early_lp

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
.PHONY: lp_floorplan_check lp_scan_shift lp_fourstate own_checks_lp
lp_floorplan_check: lp_final
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --north-syndromes --low-power --spares spare_ \
	    --def $(LP_BUILD)/12_final.def --lef $(CELL_LEF) $(SRAM_LEFS)

lp_scan_shift: lp_final
	$(PYTHON) scripts/scan_shift.py $(LP_BUILD)/12_final.v --chains 8 --spares spare_

lp_fourstate: $(LP_SRC)/applied
	DESIGN_FILE=$(LP_DESIGN) FOURSTATE_BUILD=$(dir $(BUILD))tb/fourstate_lp bash tests/fourstate.sh

# The proofs behind the surviving mutants read the base's copies of the
# handshake, scheduler, multiplier and reset modules, which the low-power patch
# must leave as they are; a planted copy must compare unequal.
LP_PROVED_FILES := hs_sync.sv pass_sched.sv gf_mul13.sv reset_sync.sv sync_2ff.sv sram_1p_512x16.sv
LP_PROVED_BAD   := $(LP_BUILD)/proved_files_bad

.PHONY: lp_proved_files proof_hs_sync_lp
lp_proved_files: $(LP_SRC)/applied
	@rm -rf $(LP_PROVED_BAD); mkdir -p $(LP_PROVED_BAD)
	@sed 's/\^taps/~^taps/' $(LP_SRC)/rtl/gf_mul13.sv > $(LP_PROVED_BAD)/gf_mul13.sv
	@if cmp -s rtl/gf_mul13.sv $(LP_PROVED_BAD)/gf_mul13.sv; then \
	    echo "lp_proved_files: the planted copy compares equal"; exit 1; fi
	@echo "lp_proved_files: the planted copy of gf_mul13.sv differs, as it must"
	@for file in $(LP_PROVED_FILES); do \
	    cmp -s rtl/$$file $(LP_SRC)/rtl/$$file || \
	        { echo "lp_proved_files: $$file differs from the copy that the proofs read"; exit 1; }; \
	done
	@echo "lp_proved_files: $(words $(LP_PROVED_FILES)) files as the proofs read them: $(LP_PROVED_FILES)"

# Revision C's status handshake proofs on the revision's own top: the wiring of
# the status synchronizer and control mutant 90 (sync_q1 of u_status_reset
# stuck at 1), revision C's mutant 91.
proof_hs_sync_lp: $(LP_SRC)/applied
	ECO_C_SRC=$(LP_SRC) SBY=$(SBY) PYTHON=$(PYTHON) bash eco/rev_c/hs_sync_c_run.sh

LP_OWN_CHECKS ?= lp_clock_check lp_floorplan_check lp_scan_shift lp_fourstate lp_equiv lockstep lockstep_bad \
                 power_breakdown_bad lp_proved_files proof_hs_sync_lp

own_checks_lp:
	@failed=""; \
	for check in $(LP_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "LP OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "LP OWN CHECKS PASSED: $(LP_OWN_CHECKS)"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Path families of the revision's sign-off at every corner of both modes,
# with the leading endpoints of the four main cases timed again on its
# routed database
LP_SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/marcy_syn_lp

.PHONY: lp_paths
lp_paths:
	@$(LP_MAKE) SIGNOFF_REPORTS=$(LP_SIGNOFF_REPORTS) PATHS_SUMMARY_FLAGS=--all-corners paths

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Units as for the other revisions, with the gated register groups marked:
# the fold store's rows and the other gated registers by name, and every
# clock gate by its master, whose names are taken from the DEF.
LP_GATE_MASTER := sg13g2_slgcp_1
LP_FOLD_ROWS   := ^u_fold_unit\.g_bank\[[0-9]+\]\.u_bank\.(g_row\[[0-9]+\]\.|row_data)
LP_GATED_REGS  := ^(u_wt_intake\.(g_pins|g_capture|in_data_q)|u_ct_intake\.(g_pins|g_capture)|g_bank\[[0-9]+\]\.u_bank_port\.rd_data|u_bfly_array\.stage_lanes|u_fold_unit\.g_bank\[[0-9]+\]\.u_bank\.(head|partner)_select)

# The revision's own make has the revision's folder as BUILD and takes the base rule.
ifneq ($(abspath $(LP_BUILD)),$(abspath $(BUILD)))
$(LP_BUILD)/reports/12_final_units.png: $(LP_BUILD)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	@gates=$$(awk '$$1 == "-" && $$3 == "$(LP_GATE_MASTER)" { print $$2 }' $< | tr -d '\\' | \
	    $(PYTHON) -c 'import re, sys; print("|".join(re.escape(name) for name in sys.stdin.read().split()))') || exit 1; \
	test -n "$$gates" || { echo "lp_picture: no $(LP_GATE_MASTER) in $<"; exit 1; }; \
	echo "lp_picture: $$(echo "$$gates" | tr '|' '\n' | wc -l) cells of $(LP_GATE_MASTER)"; \
	$(UNIT_PICTURE) --def $< --title "marcy_syn low-power revision: gated register groups marked" \
	    --mark "fold store rows" 00a0ff '$(LP_FOLD_ROWS)' --mark "other gated registers" 000000 '$(LP_GATED_REGS)' \
	    --mark "clock gates" d00000 "^($$gates)$$" --output $@
endif

.PHONY: lp_picture
lp_picture: $(LP_BUILD)/reports/12_final_units.png

# ------------------------------------------------------------------------------
# Store read path by stage
# ------------------------------------------------------------------------------
# The worst setup path at slow in func from the store's registers through the
# head or partner multiplexer back into a row, at each stage of the layout.
# The routed repair's scaled extractions stand for the routed stage before
# and after the repair.
LP_STORE_STAGES := 8_place: 9_cts: 10_grt: 11_route:11_eco_before_slow.spef 11_eco:11_eco_after_slow.spef \
                   12_final:12_final.spef

.PHONY: lp_store_path
lp_store_path:
	@mkdir -p $(LP_BUILD)/reports
	@rm -f $(LP_BUILD)/reports/store_path.rpt
	@for entry in $(LP_STORE_STAGES); do \
	    stage=$${entry%%:*}; spef=$${entry#*:}; \
	    BUILD=$(LP_BUILD) SDC_FUNC=$(SDC_LP_FUNC) STORE_STAGE=$$stage STORE_SPEF=$${spef:+$(LP_BUILD)/$$spef} \
	        $(PNR_RUN) scripts/store_path.tcl > $(LP_BUILD)/logs/store_path_$$stage$${spef:+_$${spef%.spef}}.log 2>&1 || \
	        { tail -n 5 $(LP_BUILD)/logs/store_path_$$stage*.log; exit 1; }; \
	    grep '^store read path' $(LP_BUILD)/logs/store_path_$$stage$${spef:+_$${spef%.spef}}.log | tee -a $(LP_BUILD)/reports/store_path.rpt; \
	done
