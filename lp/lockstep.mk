# ==============================================================================
# lockstep.mk - revision C and the low-power RTL run cycle by cycle
# ==============================================================================
# Included by the top Makefile after eco/rev_c.mk and lp/lp.mk. NEW_RTL may
# name any folder that holds the 28 files of revision C's file list, such as a
# plain copy of revision C, which must pass.

LP_SRC         ?= $(dir $(BUILD))marcy_syn_lp/src
NEW_RTL        ?= $(LP_SRC)/rtl

LOCKSTEP       := $(dir $(BUILD))lockstep
LOCKSTEP_SRC   := $(LOCKSTEP)/src
LOCKSTEP_DIR   := tests/lockstep

LOCKSTEP_JOBS              ?= 2
LOCKSTEP_SEEDS             ?= 1 2
LOCKSTEP_CIPHERTEXTS       ?= 6
LOCKSTEP_SHORT_SEED        ?= 1
LOCKSTEP_SHORT_CIPHERTEXTS ?= 2
LOCKSTEP_SHORT_TESTS       ?= cases
LOCKSTEP_PLANTED           := syn_data:outputs bank_address:pins

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
LOCKSTEP_NAMES   := $(notdir $(RTL_FILES))
LOCKSTEP_NEW     := $(addprefix $(NEW_RTL)/,$(LOCKSTEP_NAMES))
LOCKSTEP_BENCH   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_C) 2>/dev/null)
LOCKSTEP_CELLS   := $(ECO_C_SRC)/tb/models/sg13g2_slgcp_1.v
LOCKSTEP_WRAPPER := $(LOCKSTEP_DIR)/marcy_syn_lockstep.sv
LOCKSTEP_MODELS  := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_VERILOG)
LOCKSTEP_SCRIPTS := $(LOCKSTEP_DIR)/rename_copy.py $(DESIGN_C)

$(LOCKSTEP_BENCH) $(LOCKSTEP_CELLS): $(ECO_C_SRC)/applied

# The low-power copy is made by lp_src. A folder given by hand is taken as it is.
ifeq ($(NEW_RTL),$(LP_SRC)/rtl)
$(LOCKSTEP_NEW): $(LP_SRC)/applied
endif

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# As the top Makefile's, but kept in the lockstep build folder
LOCKSTEP_STAMPS := $(LOCKSTEP)/stamps

lockstep_stamp_of = $(LOCKSTEP_STAMPS)/$(1).sha256

define lockstep_stamp
$(LOCKSTEP_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(LOCKSTEP_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "lockstep $(1): inputs changed"; fi
endef

$(eval $(call lockstep_stamp,ref,$(RTL_FILES_C) $(LOCKSTEP_SCRIPTS),suffix=_ref))
$(eval $(call lockstep_stamp,new,$(LOCKSTEP_NEW) $(LOCKSTEP_SCRIPTS),rtl=$(NEW_RTL) files=$(sort $(notdir $(wildcard $(NEW_RTL)/*)))))
$(eval $(call lockstep_stamp,planted,$(LOCKSTEP_NEW) $(LOCKSTEP_SCRIPTS) $(LOCKSTEP_DIR)/plant.py,rtl=$(NEW_RTL)))
$(eval $(call lockstep_stamp,pins,$(SRAM_VERILOG) $(LOCKSTEP_DIR)/macro_pins.py,))

# ------------------------------------------------------------------------------
# Renamed copies
# ------------------------------------------------------------------------------
LOCKSTEP_RENAME = $(PYTHON) $(LOCKSTEP_DIR)/rename_copy.py --design $(DESIGN_C)

$(LOCKSTEP_SRC)/ref/files.f: $(call lockstep_stamp_of,ref)
	@rm -rf $(dir $@)
	@$(LOCKSTEP_RENAME) --rtl $(ECO_C_SRC)/rtl --suffix _ref --out $(dir $@) || \
	    { echo "LOCKSTEP FAILED: revision C's RTL could not be renamed"; exit 1; }

$(LOCKSTEP_SRC)/new/files.f: $(call lockstep_stamp_of,new)
	@rm -rf $(dir $@)
	@$(LOCKSTEP_RENAME) --rtl $(NEW_RTL) --suffix _new --out $(dir $@) || \
	    { echo "LOCKSTEP FAILED: $(NEW_RTL) could not be renamed"; exit 1; }

# A planted case edits a copy of the new RTL before it is renamed.
define lockstep_planted_copy
$(LOCKSTEP_SRC)/planted_$(1)/files.f: $(call lockstep_stamp_of,planted)
	@rm -rf $(LOCKSTEP_SRC)/plant_$(1) $(LOCKSTEP_SRC)/planted_$(1)
	@$(PYTHON) $(LOCKSTEP_DIR)/plant.py --case $(1) --rtl $(NEW_RTL) --out $(LOCKSTEP_SRC)/plant_$(1) && \
	    $(LOCKSTEP_RENAME) --rtl $(LOCKSTEP_SRC)/plant_$(1) --suffix _new --out $(LOCKSTEP_SRC)/planted_$(1) || \
	    { echo "LOCKSTEP FAILED: the $(1) case could not be planted"; exit 1; }
endef

$(foreach case,$(LOCKSTEP_PLANTED),$(eval $(call lockstep_planted_copy,$(firstword $(subst :, ,$(case))))))

$(LOCKSTEP_SRC)/lockstep_pins.svh: $(call lockstep_stamp_of,pins)
	@$(PYTHON) $(LOCKSTEP_DIR)/macro_pins.py --models $(SRAM_VERILOG) --out $@ || \
	    { echo "LOCKSTEP FAILED: the macro pin list could not be made"; exit 1; }

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------
# The wrapper comes first, since its timescale holds for all that follows.
# $(call lockstep_list,NEW COPY LIST,BENCH FILES)
define lockstep_list
@test -n "$(strip $(2))" || { echo "LOCKSTEP FAILED: no bench files for $@"; exit 1; }
@mkdir -p $(dir $@)
@{ echo "-DFUNCTIONAL"; echo "+incdir+$(LOCKSTEP_SRC)"; \
   printf '%s\n' $(LOCKSTEP_WRAPPER) $(LOCKSTEP_MODELS) $(LOCKSTEP_CELLS); \
   cat $(LOCKSTEP_SRC)/ref/files.f $(1); printf '%s\n' $(2); } > $@
endef

LOCKSTEP_LIST_INPUTS := $(LOCKSTEP_SRC)/ref/files.f $(LOCKSTEP_SRC)/lockstep_pins.svh $(LOCKSTEP_WRAPPER) \
                        $(LOCKSTEP_MODELS) $(LOCKSTEP_CELLS) lp/lockstep.mk

$(LOCKSTEP_SRC)/bench.f: $(LOCKSTEP_SRC)/new/files.f $(LOCKSTEP_LIST_INPUTS) $(LOCKSTEP_BENCH)
	$(call lockstep_list,$(LOCKSTEP_SRC)/new/files.f,$(LOCKSTEP_BENCH))

$(LOCKSTEP_SRC)/own.f: $(LOCKSTEP_SRC)/new/files.f $(LOCKSTEP_LIST_INPUTS) $(LOCKSTEP_DIR)/lockstep_tb.sv
	$(call lockstep_list,$(LOCKSTEP_SRC)/new/files.f,$(LOCKSTEP_DIR)/lockstep_tb.sv)

define lockstep_planted_list
$(LOCKSTEP_SRC)/planted_$(1).f: $(LOCKSTEP_SRC)/planted_$(1)/files.f $(LOCKSTEP_LIST_INPUTS) $(LOCKSTEP_BENCH)
	$$(call lockstep_list,$(LOCKSTEP_SRC)/planted_$(1)/files.f,$(LOCKSTEP_BENCH))
endef

$(foreach case,$(LOCKSTEP_PLANTED),$(eval $(call lockstep_planted_list,$(firstword $(subst :, ,$(case))))))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Every run is simulated again on each call. Two runs go side by side, each
# with the simulator's two threads.
LOCKSTEP_RUN = $(PYTHON) $(LOCKSTEP_DIR)/run.py --out $(LOCKSTEP) --jobs $(LOCKSTEP_JOBS)

.PHONY: lockstep lockstep_short lockstep_bad lockstep_src

lockstep_src: $(LOCKSTEP_SRC)/bench.f $(LOCKSTEP_SRC)/own.f

lockstep: $(LOCKSTEP_SRC)/bench.f $(LOCKSTEP_SRC)/own.f $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_RUN) --label lockstep --design $(DESIGN_C) --bench-files $(LOCKSTEP_SRC)/bench.f \
	    --own-files $(LOCKSTEP_SRC)/own.f --own $(foreach seed,$(LOCKSTEP_SEEDS),$(seed):$(LOCKSTEP_CIPHERTEXTS))

lockstep_short: $(LOCKSTEP_SRC)/bench.f $(LOCKSTEP_SRC)/own.f $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_RUN) --label lockstep_short --design $(DESIGN_C) --tests $(LOCKSTEP_SHORT_TESTS) \
	    --bench-files $(LOCKSTEP_SRC)/bench.f --own-files $(LOCKSTEP_SRC)/own.f \
	    --own $(LOCKSTEP_SHORT_SEED):$(LOCKSTEP_SHORT_CIPHERTEXTS)

lockstep_bad: $(foreach case,$(LOCKSTEP_PLANTED),$(LOCKSTEP_SRC)/planted_$(firstword $(subst :, ,$(case))).f) \
              $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_RUN) --label lockstep_bad \
	    --planted $(foreach case,$(LOCKSTEP_PLANTED),$(subst :,:$(LOCKSTEP_SRC)/planted_$(firstword $(subst :, ,$(case))).f:,$(case)))
