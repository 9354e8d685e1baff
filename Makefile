# ==============================================================================
# Makefile - Marcy-SYN build, checks and sign-off
# ==============================================================================

BUILD           ?= build/marcy_syn
DESIGN          ?= marcy_syn
LAYERS_PER_PASS ?= 3
PYTHON          ?= python3

SIGNOFF_CONFIG  := signoff/marcy_syn.toml
SDC_FUNC        := constraints/marcy_syn_func.sdc
SDC_SHIFT       := constraints/marcy_syn_shift.sdc
SDC_COMMON      := constraints/marcy_syn_common.sdc
SDC_FILES       := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)

RTL_FILES       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export BUILD DESIGN LAYERS_PER_PASS SDC_FUNC SDC_SHIFT RTL_FILES

include tools/tools.mk
include tests/formal/formal.mk
include tests/formal/hs_sync.mk
include tests/formal/pass_sched.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, not on the inputs themselves. The
# stamp holds their sha256 sums and settings, and is rewritten only when these
# change, so file dates alone never start or skip a rebuild.
STAMPS := $(BUILD)/stamps

stamp_of = $(STAMPS)/$(1).sha256

# $(eval $(call content_stamp,NAME,INPUT FILES,SETTINGS))
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_NETLIST := $(BUILD)/1_synth.v
SYNTH_REPORTS := $(BUILD)/reports/synth
SYNTH_STAGES  := $(BUILD)/synth_stages
export SYNTH_NETLIST SYNTH_REPORTS SYNTH_STAGES SYNTH_THREADS

SYNTH_VIEWS   := $(PDK_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_VIEWS) tools/tools.mk,L=$(LAYERS_PER_PASS) top=$(DESIGN)))

$(SYNTH_NETLIST): $(call stamp_of,synth)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/1_synth.log; exit 1; }
	@cat $(SYNTH_REPORTS)/results.txt $(SYNTH_REPORTS)/units.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include eco/rev_b.mk
include eco/rev_c.mk
include eco/rev_d.mk
include flow/handoff.mk
include eco/rev_c_views.mk
include grade_130/grade.mk
include grade_130/views.mk
include compact/compact.mk
include compact/views.mk
include compact/floorplan.mk
include lp/lp.mk
include lp/views.mk
include eco/rev_d/views.mk
include lp/lockstep.mk
include eco/rev_d/lockstep.mk
include eight_macro/eight_macro.mk
include eight_macro/checks.mk
include eight_macro/views.mk
include eight_macro/bench_patch.mk
include tests/formal/pass_sched_1k.mk
include flow/reports.mk
include flow/drc_extra.mk
include flow/power.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The synthesized netlist, and the last netlist of the placement flow, which
# carries the stitched scan chains.
EQUIV_NETLIST ?= $(BUILD)/8_place.v

$(eval $(call content_stamp,equiv_synth,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT),L=$(LAYERS_PER_PASS)))
$(eval $(call content_stamp,equiv_place,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT),L=$(LAYERS_PER_PASS)))

# The layout writes each stage's netlist beside its database.
$(EQUIV_NETLIST): $(EQUIV_NETLIST:.v=.odb) ;

$(BUILD)/equiv/synth.pass: $(call stamp_of,equiv_synth)
	$(EQUIV_RUN) synth $(SYNTH_NETLIST)
	@touch $@

$(BUILD)/equiv/place.pass: $(call stamp_of,equiv_place)
	$(EQUIV_RUN) place $(EQUIV_NETLIST) scan
	@touch $@

.PHONY: equiv equiv-synth equiv-place
equiv-synth: $(BUILD)/equiv/synth.pass
equiv-place: $(BUILD)/equiv/place.pass
equiv: equiv-synth equiv-place

# ------------------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------------------
# The bench, its coverage and the mutants, as continuous integration runs them
BENCH_CHECKS  ?= lock,design,bench,coverage,mutants
SIGNOFF_OUT   ?= build/signoff
EARLY_DEF     ?= $(BUILD)/8_place.def

.PHONY: bench early check-floorplan model
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

early: $(BUILD)/8_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

check-floorplan: check_floorplan

model:
	$(PYTHON) -m model check

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The model and the formal proofs run in a lane of their own on one thread,
# since each proof is a single solver process, beside the other steps on the
# rest. The first failure stops its lane. The proof lane's output follows,
# the last line holds only the count of the steps that ran, and a failure
# gives a non-zero exit.
CI_STEPS := tools-check bench synth place equiv early check-floorplan test_check_floorplan \
            scan_shift_place scan_shift_bad bench_c bench_130 early_130 \
            test_check_floorplan_compact bench_compact early_compact check_floorplan_compact_place \
            bench_lp early_lp \
            lockstep_short lockstep_bad \
            bench_d lockstep_d_short lockstep_d_bad \
            bench_1k check_bench_patch check_bench_patch_bad check_unchanged_1k test_check_floorplan_1k \
            early_1k check_floorplan_1k_place eight_floorplan_bad

CI_PROOF_STEPS := model proof_mutant14 proof_hs_sync proof_pass_sched proof_hs_sync_c \
                  model_1k_bank_map proof_pass_sched_1k

CI_THREADS   := $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) - 1 : 1 )))
CI_PROOF_LOG := $(dir $(BUILD))ci_proofs.log

# $(call ci_lane,STEPS,MAKE ARGUMENTS)
define ci_lane
passed=0; failed=0; \
for step in $(1); do \
    echo "ci: make $$step"; \
    if $(MAKE) --no-print-directory $$step $(2); then \
        passed=$$((passed + 1)); \
    else \
        failed=$$((failed + 1)); echo "ci: $$step failed"; break; \
    fi; \
done
endef

# Revision C's and the eight-macro derivative's copies are made before the
# lanes start, and the proof lane takes their stamps as they are (-o), so
# that the two lanes never rewrite a copy at once.
.PHONY: ci scan_shift_place
ci:
	@mkdir -p $(dir $(CI_PROOF_LOG)); rm -f $(CI_PROOF_LOG) $(CI_PROOF_LOG).count
	@$(MAKE) --no-print-directory eco_c_src eight_src
	@{ $(call ci_lane,$(CI_PROOF_STEPS),THREADS=1 INJECT_JOBS=1 -o $(call stamp_of,eco_c_src) -o $(call stamp_of,eight_src)); \
	   echo "$$passed $$failed" > $(CI_PROOF_LOG).count; } > $(CI_PROOF_LOG) 2>&1 & \
	$(call ci_lane,$(CI_STEPS),THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS)); \
	wait; \
	cat $(CI_PROOF_LOG); \
	read proof_passed proof_failed < $(CI_PROOF_LOG).count || { proof_passed=0; proof_failed=1; }; \
	passed=$$((passed + proof_passed)); failed=$$((failed + proof_failed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

scan_shift_place:
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(BUILD)/8_place.v

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# What the sign-off command does not measure: scan shift through every
# chain, a four-state run with no unknown control output after reset, the
# design at one and three layers per pass, the clock tree's insertion and
# skew, the floorplan and scan targets, and the hand-off views.
SCAN_NETLIST ?= $(BUILD)/11_route.v

.PHONY: scan_shift scan_shift_bad fourstate layers own-checks
scan_shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains 8

scan_shift_bad:
	@if $(PYTHON) scripts/scan_shift.py tests/cases/scan_bad/scan_bad.v --chains 8 > $(BUILD)/scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed a bad netlist"; exit 1; \
	fi
	@echo "scan_shift rejects tests/cases/scan_bad"

fourstate:
	bash tests/fourstate.sh

layers:
	bash tests/run_layers.sh

# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

OWN_CHECKS ?= model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad \
              clock_check clock_check_bad check_views check_views_bad \
              paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched \
              drc_extra_bad proof_hs_sync_c

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED: $(OWN_CHECKS)"

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Rebuilds from nothing, then runs the sign-off command and the project's own
# checks of what the command does not measure, then the revision B ECO on the
# routed base, the revision C ECO on revision B, and their own sign-offs, then
# the metal-only revision D on revision C, the speed grade 130, the compact
# derivative, the low-power revision and last the eight-macro derivative, each
# with its own checks, views and sign-off.
# Every part is run even when an earlier one fails, and the target fails if
# any does.
.PHONY: signoff clean
signoff:
	rm -rf $(BUILD) $(GRADE_BUILD) $(COMPACT_BUILD) $(LP_BUILD) $(EIGHT_BUILD)
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) gds
	$(MAKE) equiv
	$(MAKE) views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco_b eco_b_count_bad eco_b_equiv views_b || status=1; \
	$(MAKE) synth_c eco_c eco_c_count_bad eco_c_equiv eco_c_picture || status=1; \
	$(MAKE) views_c || status=1; \
	$(MAKE) handoff_sets check_handoff check_handoff_bad || status=1; \
	$(MAKE) handoff_c check_handoff_c check_handoff_bad_c || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_b || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_c || status=1; \
	$(MAKE) synth_d eco_d eco_d_layers eco_d_picture || status=1; \
	$(MAKE) d_clock_check views_d handoff_d check_handoff_d check_handoff_bad_d || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_RD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_d || status=1; \
	$(MAKE) own_checks_d || status=1; \
	$(MAKE) grade_gds || status=1; \
	$(MAKE) own_checks_130 || status=1; \
	$(MAKE) views_130 handoff_130 check_handoff_130 check_handoff_bad_130 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_G) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_130 || status=1; \
	$(MAKE) compact_gds || status=1; \
	$(MAKE) own_checks_compact || status=1; \
	$(MAKE) views_compact handoff_compact check_handoff_compact check_handoff_bad_compact || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_D) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_compact || status=1; \
	$(MAKE) lp_gds lp_clock_check || status=1; \
	$(MAKE) views_lp handoff_lp check_handoff_lp check_handoff_bad_lp || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_LP) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_lp || status=1; \
	$(MAKE) own_checks_lp || status=1; \
	$(MAKE) eight_gds eight_clock_check || status=1; \
	$(MAKE) views_1k handoff_1k check_handoff_1k check_handoff_bad_1k || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1K) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/marcy_syn_1k || status=1; \
	$(MAKE) own_checks_1k || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) $(GRADE_BUILD) $(COMPACT_BUILD) $(LP_BUILD) $(EIGHT_BUILD)
