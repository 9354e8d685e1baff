# ==============================================================================
# bench_patch.mk - eight-macro derivative bench scope and model checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Bench patch scope
# ------------------------------------------------------------------------------
# The original is the locked bench with revision C's and D's patches. The
# derivative's patch may change its integer literals and nothing else.
BENCH_ORIGINAL_1K  := $(EIGHT_BUILD)/bench_original
BENCH_PATCHED_1K   := $(EIGHT_SRC)/tb/marcy_syn_tb.sv
BENCH_PATCH_BAD    := tests/cases/bench_patch_bad
BENCH_PATCH_WORK   := $(EIGHT_BUILD)/bench_patch_bad
BENCH_PATCH_CASES  := comparison goal guard added_line
BENCH_PATCH_CHECK   = $(PYTHON) scripts/check_bench_patch.py --goal 4200 --layers 2 \
                          --original $(BENCH_ORIGINAL_1K)/tb/marcy_syn_tb.sv

$(BENCH_ORIGINAL_1K)/tb/marcy_syn_tb.sv: $(wildcard tb/*.sv tb/*.rst) eco/rev_c/tb.patch eco/rev_d/tb.patch
	rm -rf $(BENCH_ORIGINAL_1K)
	mkdir -p $(BENCH_ORIGINAL_1K)
	cp -r tb $(BENCH_ORIGINAL_1K)/
	@for patch in eco/rev_c/tb.patch eco/rev_d/tb.patch; do \
	    patch -p1 --no-backup-if-mismatch -s -d $(BENCH_ORIGINAL_1K) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done

.PHONY: check_bench_patch check_bench_patch_bad
check_bench_patch: $(BENCH_ORIGINAL_1K)/tb/marcy_syn_tb.sv $(EIGHT_SRC)/applied
	$(BENCH_PATCH_CHECK) --patched $(BENCH_PATCHED_1K)

# Each bad case is a sed script on the derivative's bench. The check must fail
# on it with exactly the lines of the case's text file.
check_bench_patch_bad: $(BENCH_ORIGINAL_1K)/tb/marcy_syn_tb.sv $(EIGHT_SRC)/applied
	@mkdir -p $(BENCH_PATCH_WORK)
	@for case in $(BENCH_PATCH_CASES); do \
	    work=$(BENCH_PATCH_WORK)/$$case; \
	    sed -f $(BENCH_PATCH_BAD)/$$case.sed $(BENCH_PATCHED_1K) > $$work.sv || exit 1; \
	    if cmp -s $$work.sv $(BENCH_PATCHED_1K); then \
	        echo "bad case $$case does not apply to $(BENCH_PATCHED_1K)"; exit 1; \
	    fi; \
	    if $(BENCH_PATCH_CHECK) --patched $$work.sv > $$work.log 2>&1; then \
	        echo "check_bench_patch passed the bad case $$case"; cat $$work.log; exit 1; \
	    fi; \
	    grep "^FAIL" $$work.log > $$work.failures || true; \
	    if ! cmp -s $$work.failures $(BENCH_PATCH_BAD)/$$case.txt; then \
	        echo "check_bench_patch failed the bad case $$case for another reason"; cat $$work.log; exit 1; \
	    fi; \
	    echo "check_bench_patch rejects the bad case $$case: $$(cat $$work.failures)"; \
	done

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
.PHONY: model_1k model_1k_bank_map model_1k_selftest
model_1k:
	$(PYTHON) -m model check --design eight_macro

model_1k_bank_map:
	$(PYTHON) -m model check --design eight_macro --only bank_map

model_1k_selftest:
	$(PYTHON) -m model selftest --design eight_macro

# ------------------------------------------------------------------------------
# Unchanged units
# ------------------------------------------------------------------------------
# The array with its clock gate and twiddles, the folding unit and the output
# stage are revision C's files. Each must be byte-identical in the
# derivative's copy.
UNCHANGED_1K      := bfly_array.sv bfly_layer.sv bfly_unit.sv gf_mul13.sv twiddle_gen.sv clock_gate.sv \
                     fold_unit.sv fold_bank.sv syn_out.sv
REV_C_COPY_1K     := $(EIGHT_BUILD)/rev_c_copy
UNCHANGED_BAD_1K  := $(EIGHT_BUILD)/unchanged_bad

$(REV_C_COPY_1K)/rtl/marcy_syn.sv: $(wildcard rtl/*.sv) eco/rev_c/rtl.patch
	rm -rf $(REV_C_COPY_1K)
	mkdir -p $(REV_C_COPY_1K)
	cp -r rtl $(REV_C_COPY_1K)/
	patch -p1 --no-backup-if-mismatch -s -d $(REV_C_COPY_1K) < eco/rev_c/rtl.patch

# $(call unchanged_1k,DERIVATIVE RTL FOLDER)
unchanged_1k = failed=0; \
    for file in $(UNCHANGED_1K); do \
        if ! cmp -s $(REV_C_COPY_1K)/rtl/$$file $(1)/$$file; then \
            echo "FAIL $$file differs from revision C's"; failed=$$((failed + 1)); \
        fi; \
    done; \
    echo "unchanged units: $(words $(UNCHANGED_1K)) files, $$failed differ"; \
    test $$failed -eq 0

.PHONY: check_unchanged_1k check_unchanged_1k_bad
check_unchanged_1k: $(REV_C_COPY_1K)/rtl/marcy_syn.sv $(EIGHT_SRC)/applied
	@$(call unchanged_1k,$(EIGHT_SRC)/rtl)

# One constant of the twiddle generator changed in a copy must fail the check
check_unchanged_1k_bad: $(REV_C_COPY_1K)/rtl/marcy_syn.sv $(EIGHT_SRC)/applied
	@rm -rf $(UNCHANGED_BAD_1K); mkdir -p $(UNCHANGED_BAD_1K)
	@cp $(EIGHT_SRC)/rtl/*.sv $(UNCHANGED_BAD_1K)/
	@sed -i '0,/1'\''b1/s//1'\''b0/' $(UNCHANGED_BAD_1K)/twiddle_gen.sv
	@if cmp -s $(UNCHANGED_BAD_1K)/twiddle_gen.sv $(EIGHT_SRC)/rtl/twiddle_gen.sv; then \
	    echo "the bad copy of twiddle_gen.sv is unchanged"; exit 1; \
	fi
	@if ( $(call unchanged_1k,$(UNCHANGED_BAD_1K)) ) > $(UNCHANGED_BAD_1K).log 2>&1; then \
	    echo "check_unchanged_1k passed a changed twiddle generator"; exit 1; \
	fi
	@grep -qxF "FAIL twiddle_gen.sv differs from revision C's" $(UNCHANGED_BAD_1K).log || \
	    { echo "check_unchanged_1k failed for another reason"; cat $(UNCHANGED_BAD_1K).log; exit 1; }
	@echo "check_unchanged_1k rejects a changed twiddle_gen.sv"

# ------------------------------------------------------------------------------
# Multiplier mutant at two layers per pass
# ------------------------------------------------------------------------------
# The multiplier file is revision C's, so the formal part of the proof
# carries over. The injection model runs again at L = 2, and the same model
# on a random half of the groups must fail.
.PHONY: proof_mutant14_1k inject_mutant14_1k inject_mutant14_1k_bad
proof_mutant14_1k: inject_mutant14_1k inject_mutant14_1k_bad formal_mutant14

inject_mutant14_1k:
	$(PYTHON) -m model inject --layers-per-pass 2 --jobs $(INJECT_JOBS)

inject_mutant14_1k_bad:
	@mkdir -p $(FORMAL_WORK)
	@if $(PYTHON) -m model inject --layers-per-pass 2 --jobs $(INJECT_JOBS) --groups half \
	        > $(FORMAL_WORK)/inject_half_1k.log 2>&1; then \
	    echo "model inject passed with a random half of the groups at L = 2"; exit 1; \
	fi
	@grep -q '^FAIL mutant_unit  slot 1 unit 0, every pass: bits \[0, 1' $(FORMAL_WORK)/inject_half_1k.log || \
	    { echo "model inject failed at L = 2, but not on the injected unit"; tail -n 5 $(FORMAL_WORK)/inject_half_1k.log; exit 1; }
	@grep -E '^(FAIL|model inject)' $(FORMAL_WORK)/inject_half_1k.log
	@echo "model inject rejects an injection into a random half of the groups at L = 2"
