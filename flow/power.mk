# ==============================================================================
# power.mk - workload power of any build folder and layout stage
# ==============================================================================
# make stage_power BUILD=build/marcy_syn_compact STAGE=8_place writes
# $(BUILD)/reports/8_place_power.rpt.

STAGE            ?= 12_final
POWER_DESIGN     ?= eco/rev_c/design.json
POWER_TEST       ?= workload
POWER_WORK       ?= $(BUILD)/power/$(STAGE)
POWER_REPORT     := $(BUILD)/reports/$(STAGE)_power.rpt
POWER_INSTANCES  := $(BUILD)/reports/$(STAGE)_power_instances.tsv

# The analysis runs in OpenROAD, whose power engine is sign-off's. The
# router's own report weighs the flops' unconditioned clock-pin power by the
# probability that the conditioned entries leave, which read 84.6 mW
# against 94.3 mW on the compact derivative's final layout and activity.
POWER_RUN        ?= openroad -exit -no_init -no_splash -threads $(PNR_THREADS)

# The design file names revision C's bench copy, which the base build lays out.
POWER_BENCH_MAKE ?= eco_c_src BUILD=build/marcy_syn

POWER_BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(POWER_DESIGN))

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# The stage's files are hashed and never named as prerequisites, so that a
# report can never start a layout stage of the build again.
define power_stamp
@mkdir -p $(POWER_WORK)
@for file in $(1); do test -f $$file || { echo "stage_power: $$file is missing"; exit 1; }; done
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(POWER_WORK)/activity.sha256: FORCE
	@mkdir -p $(POWER_WORK)
	@$(MAKE) --no-print-directory $(POWER_BENCH_MAKE) > $(POWER_WORK)/bench_copy.log 2>&1 || \
	    { cat $(POWER_WORK)/bench_copy.log; exit 1; }
	$(call power_stamp,$(BUILD)/$(STAGE).v $(POWER_DESIGN) $(POWER_BENCH_FILES) scripts/workload_activity.py \
	    $(wildcard tb/models/*.v) $(PDK_LIB_TYP),test=$(POWER_TEST) sim=$(SIM_SAIF))

$(POWER_WORK)/layout.sha256: FORCE
	$(call power_stamp,$(BUILD)/$(STAGE).def $(wildcard $(BUILD)/$(STAGE).spef) flow/stage_power.tcl \
	    flow/settings.tcl $(SDC_FILES) $(PDK_LIB_TYP) $(SRAM_LIBS_TYP),$(LAYOUT_SETTINGS))

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
$(POWER_WORK)/workload.saif: $(POWER_WORK)/activity.sha256
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) scripts/workload_activity.py $(BUILD)/$(STAGE).v --design $(POWER_DESIGN) \
	    --test $(POWER_TEST) --work $(POWER_WORK) --saif $@ > $(POWER_WORK)/workload_activity.log 2>&1 || \
	    { cat $(POWER_WORK)/workload_activity.log; exit 1; }
	@head -n 1 $(POWER_WORK)/workload_activity.log

# ------------------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------------------
$(POWER_REPORT): $(POWER_WORK)/workload.saif $(POWER_WORK)/layout.sha256 scripts/power_breakdown.py
	@mkdir -p $(dir $@)
	BUILD=$(BUILD) POWER_STAGE=$(STAGE) POWER_WORK=$(POWER_WORK) POWER_REPORT=$@ POWER_INSTANCES=$(POWER_INSTANCES) \
	    LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	    $(POWER_RUN) flow/stage_power.tcl > $(POWER_WORK)/stage_power.log 2>&1 || \
	    { tail -n 20 $(POWER_WORK)/stage_power.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_INSTANCES) --without-accesses \
	    --json $(POWER_INSTANCES:.tsv=.json) >> $@
	@tail -n 1 $(POWER_WORK)/stage_power.log

.PHONY: stage_power
stage_power: $(POWER_REPORT)

# ------------------------------------------------------------------------------
# Breakdown of a sign-off run
# ------------------------------------------------------------------------------
# With the lockstep's access counts of the copy that holds the same RTL, and
# the routed DEF if named, whose clock nets check the clock cell names
POWER_SIGNOFF  ?= $(SIGNOFF_OUT)/marcy_syn_c
POWER_ACCESSES ?= $(dir $(BUILD))lockstep/workload/access_counts.tsv
POWER_COPY     ?= ref
POWER_DEF      ?=
POWER_TABLES    = $(BUILD)/reports/power_$(notdir $(POWER_SIGNOFF))

.PHONY: power_breakdown
power_breakdown:
	@mkdir -p $(dir $(POWER_TABLES))
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv \
	    $(if $(POWER_ACCESSES),--accesses $(POWER_ACCESSES) --copy $(POWER_COPY)) $(if $(POWER_DEF),--def $(POWER_DEF)) \
	    --json $(POWER_TABLES).json > $(POWER_TABLES).txt || { cat $(POWER_TABLES).txt; exit 1; }
	@echo "power_breakdown: $(POWER_TABLES).txt"

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# Each case must fail, and with the message of its expected.txt. The report
# case is a sign-off folder whose report.json gives another total.
POWER_BAD      := tests/cases/power_bad
POWER_BAD_LOGS := $(BUILD)/power_bad

.PHONY: power_breakdown_bad
power_breakdown_bad:
	@mkdir -p $(POWER_BAD_LOGS)
	@for case in unparsed unclassified total missing report; do \
	    table=$(POWER_BAD)/$$case/instances.tsv; \
	    [ $$case = report ] && table=$(POWER_BAD)/$$case/power/instances.tsv; \
	    if $(PYTHON) scripts/power_breakdown.py $$table --without-accesses > $(POWER_BAD_LOGS)/$$case.log 2>&1; then \
	        echo "power_breakdown passed $(POWER_BAD)/$$case"; exit 1; \
	    fi; \
	    grep -qF -f $(POWER_BAD)/$$case/expected.txt $(POWER_BAD_LOGS)/$$case.log || \
	        { echo "power_breakdown failed for another reason:"; cat $(POWER_BAD_LOGS)/$$case.log; exit 1; }; \
	    echo "power_breakdown rejects $(POWER_BAD)/$$case"; \
	done

# A scope above the design annotates no pin, and the report must fail on it.
POWER_BAD_WORK := $(POWER_WORK)/bad_scope

.PHONY: stage_power_bad
stage_power_bad: $(POWER_WORK)/workload.saif
	@mkdir -p $(POWER_BAD_WORK)
	@sed 's#^scope .*#scope            workload_top#' $(POWER_WORK)/workload_activity.txt > $(POWER_BAD_WORK)/workload_activity.txt
	@if BUILD=$(BUILD) POWER_STAGE=$(STAGE) POWER_WORK=$(POWER_BAD_WORK) POWER_REPORT=$(POWER_BAD_WORK)/power.rpt \
	        POWER_INSTANCES=$(POWER_BAD_WORK)/instances.tsv LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	        $(POWER_RUN) flow/stage_power.tcl > $(POWER_BAD_WORK)/stage_power.log 2>&1; then \
	    echo "stage_power passed a scope that annotates nothing"; exit 1; \
	fi
	@grep -qF "no pin took its activity" $(POWER_BAD_WORK)/stage_power.log || \
	    { echo "stage_power failed for another reason:"; tail -n 5 $(POWER_BAD_WORK)/stage_power.log; exit 1; }
	@echo "stage_power rejects an activity scope that annotates no pin"
