# ==============================================================================
# lockstep.mk - revision C and revision D run cycle by cycle
# ==============================================================================
# Included by the top Makefile after lp/lockstep.mk, whose wrapper, benches,
# scripts and run settings it shares. Revision D may differ from revision C in
# one place only, the reply to a read of REV (0x07), which reads 0x00 in
# revision C and 0x04 in revision D.

LOCKSTEP_D                   := $(dir $(BUILD))lockstep_d
LOCKSTEP_D_SRC               := $(LOCKSTEP_D)/src
LOCKSTEP_D_RTL               ?= $(LOCKSTEP_D_SRC)/rev_d/rtl
LOCKSTEP_D_PATCHES           := eco/rev_c/rtl.patch eco/rev_d/rtl.patch
LOCKSTEP_D_REV               := 07:00:04

LOCKSTEP_D_READ_TESTS        ?= ring
LOCKSTEP_D_SHORT_SEED        ?= 1
LOCKSTEP_D_SHORT_CIPHERTEXTS ?= 2
LOCKSTEP_D_BAD               ?= 1:2
LOCKSTEP_D_PLANTED           := syn_data:outputs stepping_zero:rev

LOCKSTEP_D_NEW := $(addprefix $(LOCKSTEP_D_RTL)/,$(LOCKSTEP_NAMES))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
LOCKSTEP_D_STAMPS := $(LOCKSTEP_D)/stamps

lockstep_d_stamp_of = $(LOCKSTEP_D_STAMPS)/$(1).sha256

define lockstep_d_stamp
$(LOCKSTEP_D_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(LOCKSTEP_D_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "lockstep_d $(1): inputs changed"; fi
endef

$(eval $(call lockstep_d_stamp,rev_d,$(RTL_FILES) $(LOCKSTEP_D_PATCHES),patches=$(LOCKSTEP_D_PATCHES)))
$(eval $(call lockstep_d_stamp,ref,$(RTL_FILES_C) $(LOCKSTEP_SCRIPTS),suffix=_ref))
$(eval $(call lockstep_d_stamp,new,$(LOCKSTEP_D_NEW) $(LOCKSTEP_SCRIPTS),rtl=$(LOCKSTEP_D_RTL) files=$(sort $(notdir $(wildcard $(LOCKSTEP_D_RTL)/*)))))
$(eval $(call lockstep_d_stamp,planted,$(LOCKSTEP_D_NEW) $(LOCKSTEP_SCRIPTS) $(LOCKSTEP_DIR)/plant.py,rtl=$(LOCKSTEP_D_RTL)))
$(eval $(call lockstep_d_stamp,pins,$(SRAM_VERILOG) $(LOCKSTEP_DIR)/macro_pins.py,))

# ------------------------------------------------------------------------------
# Revision D's RTL
# ------------------------------------------------------------------------------
# Revision C's and revision D's RTL patches on a copy of the frozen RTL. It is
# the RTL of make eco_d_src, which also needs revision D's bench patch.
$(LOCKSTEP_D_SRC)/rev_d/applied: $(call lockstep_d_stamp_of,rev_d)
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@cp -r rtl $(dir $@)
	@for patch in $(LOCKSTEP_D_PATCHES); do \
	    test -s $$patch || { echo "LOCKSTEP FAILED: $$patch is missing or empty"; exit 1; }; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(dir $@) < $$patch || \
	        { echo "LOCKSTEP FAILED: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

ifeq ($(LOCKSTEP_D_RTL),$(LOCKSTEP_D_SRC)/rev_d/rtl)
$(LOCKSTEP_D_NEW): $(LOCKSTEP_D_SRC)/rev_d/applied ;
endif

# ------------------------------------------------------------------------------
# Renamed copies
# ------------------------------------------------------------------------------
$(LOCKSTEP_D_SRC)/ref/files.f: $(call lockstep_d_stamp_of,ref)
	@rm -rf $(dir $@)
	@$(LOCKSTEP_RENAME) --rtl $(ECO_C_SRC)/rtl --suffix _ref --out $(dir $@) || \
	    { echo "LOCKSTEP FAILED: revision C's RTL could not be renamed"; exit 1; }

$(LOCKSTEP_D_SRC)/new/files.f: $(call lockstep_d_stamp_of,new)
	@rm -rf $(dir $@)
	@$(LOCKSTEP_RENAME) --rtl $(LOCKSTEP_D_RTL) --suffix _new --out $(dir $@) || \
	    { echo "LOCKSTEP FAILED: $(LOCKSTEP_D_RTL) could not be renamed"; exit 1; }

# The bad copies are revision D with one edit each, the second one its REV
# reading 0x00.
define lockstep_d_planted_copy
$(LOCKSTEP_D_SRC)/planted_$(1)/files.f: $(call lockstep_d_stamp_of,planted)
	@rm -rf $(LOCKSTEP_D_SRC)/plant_$(1) $(LOCKSTEP_D_SRC)/planted_$(1)
	@$(PYTHON) $(LOCKSTEP_DIR)/plant.py --case $(1) --rtl $(LOCKSTEP_D_RTL) --out $(LOCKSTEP_D_SRC)/plant_$(1) && \
	    $(LOCKSTEP_RENAME) --rtl $(LOCKSTEP_D_SRC)/plant_$(1) --suffix _new --out $(LOCKSTEP_D_SRC)/planted_$(1) || \
	    { echo "LOCKSTEP FAILED: the $(1) case could not be planted"; exit 1; }
endef

$(foreach case,$(LOCKSTEP_D_PLANTED),$(eval $(call lockstep_d_planted_copy,$(firstword $(subst :, ,$(case))))))

$(LOCKSTEP_D_SRC)/lockstep_pins.svh: $(call lockstep_d_stamp_of,pins)
	@$(PYTHON) $(LOCKSTEP_DIR)/macro_pins.py --models $(SRAM_VERILOG) --out $@ || \
	    { echo "LOCKSTEP FAILED: the macro pin list could not be made"; exit 1; }

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------
# $(call lockstep_d_list,NEW COPY LIST,BENCH FILES)
define lockstep_d_list
@test -n "$(strip $(2))" || { echo "LOCKSTEP FAILED: no bench files for $@"; exit 1; }
@mkdir -p $(dir $@)
@{ echo "-DFUNCTIONAL"; echo "+incdir+$(LOCKSTEP_D_SRC)"; \
   printf '%s\n' $(LOCKSTEP_WRAPPER) $(LOCKSTEP_MODELS) $(LOCKSTEP_CELLS); \
   cat $(LOCKSTEP_D_SRC)/ref/files.f $(1); printf '%s\n' $(2); } > $@
endef

LOCKSTEP_D_LIST_INPUTS := $(LOCKSTEP_D_SRC)/ref/files.f $(LOCKSTEP_D_SRC)/lockstep_pins.svh $(LOCKSTEP_WRAPPER) \
                          $(LOCKSTEP_MODELS) $(LOCKSTEP_CELLS) eco/rev_d/lockstep.mk

$(LOCKSTEP_D_SRC)/bench.f: $(LOCKSTEP_D_SRC)/new/files.f $(LOCKSTEP_D_LIST_INPUTS) $(LOCKSTEP_BENCH)
	$(call lockstep_d_list,$(LOCKSTEP_D_SRC)/new/files.f,$(LOCKSTEP_BENCH))

$(LOCKSTEP_D_SRC)/own.f: $(LOCKSTEP_D_SRC)/new/files.f $(LOCKSTEP_D_LIST_INPUTS) $(LOCKSTEP_DIR)/lockstep_tb.sv
	$(call lockstep_d_list,$(LOCKSTEP_D_SRC)/new/files.f,$(LOCKSTEP_DIR)/lockstep_tb.sv)

# The bad copies run on the stimulus bench, whose traffic reads REV.
define lockstep_d_planted_list
$(LOCKSTEP_D_SRC)/planted_$(1).f: $(LOCKSTEP_D_SRC)/planted_$(1)/files.f $(LOCKSTEP_D_LIST_INPUTS) \
                                  $(LOCKSTEP_DIR)/lockstep_tb.sv
	$$(call lockstep_d_list,$(LOCKSTEP_D_SRC)/planted_$(1)/files.f,$(LOCKSTEP_DIR)/lockstep_tb.sv)
endef

$(foreach case,$(LOCKSTEP_D_PLANTED),$(eval $(call lockstep_d_planted_list,$(firstword $(subst :, ,$(case))))))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# The stimulus bench adds random frames at 0x07 to its ring traffic. The
# locked bench runs unchanged, and LOCKSTEP_D_READ_TESTS names those of its
# runs that read 0x07 and must show the reply.
LOCKSTEP_D_RUN = $(PYTHON) $(LOCKSTEP_DIR)/run.py --out $(LOCKSTEP_D) --jobs $(LOCKSTEP_JOBS) --rev $(LOCKSTEP_D_REV)

.PHONY: lockstep_d lockstep_d_short lockstep_d_bad lockstep_d_src

lockstep_d_src: $(LOCKSTEP_D_SRC)/bench.f $(LOCKSTEP_D_SRC)/own.f

lockstep_d: $(LOCKSTEP_D_SRC)/bench.f $(LOCKSTEP_D_SRC)/own.f $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_D_RUN) --label lockstep_d --design $(DESIGN_C) --bench-files $(LOCKSTEP_D_SRC)/bench.f \
	    --rev-tests $(LOCKSTEP_D_READ_TESTS) --own-files $(LOCKSTEP_D_SRC)/own.f \
	    --own $(foreach seed,$(LOCKSTEP_SEEDS),$(seed):$(LOCKSTEP_CIPHERTEXTS))

lockstep_d_short: $(LOCKSTEP_D_SRC)/own.f $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_D_RUN) --label lockstep_d_short --own-files $(LOCKSTEP_D_SRC)/own.f \
	    --own $(LOCKSTEP_D_SHORT_SEED):$(LOCKSTEP_D_SHORT_CIPHERTEXTS)

lockstep_d_bad: $(foreach case,$(LOCKSTEP_D_PLANTED),$(LOCKSTEP_D_SRC)/planted_$(firstword $(subst :, ,$(case))).f) \
                $(LOCKSTEP_DIR)/run.py
	@$(LOCKSTEP_D_RUN) --label lockstep_d_bad --planted-own $(LOCKSTEP_D_BAD) \
	    --planted $(foreach case,$(LOCKSTEP_D_PLANTED),$(subst :,:$(LOCKSTEP_D_SRC)/planted_$(firstword $(subst :, ,$(case))).f:,$(case)))
