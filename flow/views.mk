# ==============================================================================
# views.mk - hand-off views of the routed block
# ==============================================================================

FLOW_DIR        ?= flow
FLOW_LOGS       ?= $(BUILD)/logs
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_WORK      ?= $(BUILD)/views_work
SDC_COMMON      ?= constraints/marcy_syn_common.sdc
VIEWS_SDC_FUNC  ?= $(SDC_FUNC)
VIEWS_SDC_SHIFT ?= $(SDC_SHIFT)
VIEWS_SDC_FILES ?= $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
VIEWS_RC_RULES  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS_CORNERS   := slow typ fast

VIEWS_SCRIPTS   := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/checks.tcl
VIEWS_LAYOUT    := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_LIBERTY   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_LIBERTY_SHIFT := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
VIEWS_SDC       := $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_SDC_FILES)))

VIEWS_FILES     := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_LIBERTY_SHIFT) $(VIEWS_SDC)

export VIEWS_DIR VIEWS_WORK VIEWS_RC_RULES

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/12_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------------------
$(VIEWS_LAYOUT) &: $(BUILD)/12_final.odb $(VIEWS_SCRIPTS)
	@mkdir -p $(FLOW_LOGS)
	VIEW=layout $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(FLOW_LOGS)/views_layout.log 2>&1 || \
	    { tail -n 40 $(FLOW_LOGS)/views_layout.log; exit 1; }
	@grep -E "^views" $(FLOW_LOGS)/views_layout.log

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own with only its libraries loaded.
define views_liberty
$(VIEWS_DIR)/$(DESIGN)_$(1).lib: $(BUILD)/12_final.odb $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEWS_SCRIPTS) \
        $(FLOW_DIR)/views_sdc.tcl $(VIEWS_SDC_FILES)
	@mkdir -p $(FLOW_LOGS)
	VIEW=$(1) VIEWS_SDC=$(VIEWS_SDC_FUNC) $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	    > $(FLOW_LOGS)/views_$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/views_$(1).log; exit 1; }
	@grep -E "^(worst slack|views $(1))" $(FLOW_LOGS)/views_$(1).log
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# Shift mode models. The functional models keep their names. Each shift model
# is written from the shift mode file in a session of its own, with only its
# corner loaded, and its library is named marcy_syn_shift_CORNER. The cell
# stays marcy_syn, so that the top binds either model to the same instance.
define views_liberty_shift
$(VIEWS_DIR)/$(DESIGN)_shift_$(1).lib: $(BUILD)/12_final.odb $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEWS_SCRIPTS) \
        $(FLOW_DIR)/views_sdc.tcl $(VIEWS_SDC_FILES)
	@mkdir -p $(FLOW_LOGS)
	VIEW=$(1) VIEWS_MODEL=$(DESIGN)_shift_$(1) VIEWS_SDC=$(VIEWS_SDC_SHIFT) $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	    > $(FLOW_LOGS)/views_shift_$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/views_shift_$(1).log; exit 1; }
	@grep -E "^(worst slack|views $(1))" $(FLOW_LOGS)/views_shift_$(1).log
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_shift,$(corner))))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode files source the common file from their own folder, so every file
# keeps its name.
$(VIEWS_SDC): $(VIEWS_DIR)/%.sdc: $(dir $(SDC_FUNC))%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------------
# Clock check for the insertion delay
# ------------------------------------------------------------------------------
# The layout is passed on as old, so that a revision whose database was made
# outside the stage rules is taken as built.
VIEWS_CLOCK_REPORT ?= $(BUILD)/reports/12_clock_check.rpt

$(VIEWS_CLOCK_REPORT): $(BUILD)/12_final.odb $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) scripts/clock_check.py
	$(MAKE) --no-print-directory -o $(BUILD)/12_final.odb clock_check

# ------------------------------------------------------------------------------
# Consistency check
# ------------------------------------------------------------------------------
# Pin edges and order of each revision
VIEWS_REVISION ?= base

VIEWS_EDGES_base := --edge west "core_clk core_rst_n ct_* seq_*" --edge north "wt_*" \
                    --edge east "syn_*" --edge south "ring_* test_mode scan_*"
VIEWS_EDGES_b    := --edge west "core_clk core_rst_n ct_* seq_*" --edge north "wt_* syn_*" \
                    --edge south "ring_* test_mode scan_*" \
                    --order north "syn_valid syn_ready syn_last syn_data[0:51]"

VIEWS_LAYER_MAP ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.map

# $(call views_check,VIEWS FOLDER,LAYOUT FOLDER,SDC FILE NAMES,MODE FILE NAME,REVISION,CLOCK REPORT)
views_check = $(PYTHON) scripts/check_views.py --def $(2)/12_final.def \
    --lef $(1)/$(DESIGN).lef --verilog $(1)/$(DESIGN).v --verilog-pg $(1)/$(DESIGN)_pg.v \
    --gds $(1)/$(DESIGN).gds --layer-map $(VIEWS_LAYER_MAP) \
    --sdc $(addprefix $(1)/,$(3)) --mode-sdc $(1)/$(4) --clock-report $(6) \
    --spef $(foreach corner,$(VIEWS_CORNERS),$(1)/$(DESIGN)_$(corner).spef) \
    --liberty slow $(1)/$(DESIGN)_slow.lib $(PDK_LIB_SLOW) \
    --liberty typ  $(1)/$(DESIGN)_typ.lib  $(PDK_LIB_TYP) \
    --liberty fast $(1)/$(DESIGN)_fast.lib $(PDK_LIB_FAST) \
    $(VIEWS_EDGES_$(5))

# The views folder has no manifest. The hand-off sets are checked with theirs.
VIEWS_CHECK = $(call views_check,$(VIEWS_DIR),$(BUILD),$(notdir $(VIEWS_SDC)),$(notdir $(VIEWS_SDC_FUNC)),$(VIEWS_REVISION),$(VIEWS_CLOCK_REPORT)) \
    --partial

# $(call views_check_shift,VIEWS FOLDER,SHIFT MODE FILE NAME)
views_check_shift = --shift-sdc $(1)/$(2) \
    --shift-liberty slow $(1)/$(DESIGN)_shift_slow.lib $(PDK_LIB_SLOW) \
    --shift-liberty typ  $(1)/$(DESIGN)_shift_typ.lib  $(PDK_LIB_TYP) \
    --shift-liberty fast $(1)/$(DESIGN)_shift_fast.lib $(PDK_LIB_FAST)

VIEWS_CHECK_BAD := tests/cases/views_bad

.PHONY: views check_views check_views_bad
views: check_views
	@ls -l $(VIEWS_DIR)

check_views: $(VIEWS_FILES) $(VIEWS_CLOCK_REPORT)
	$(VIEWS_CHECK) $(call views_check_shift,$(VIEWS_DIR),$(notdir $(VIEWS_SDC_SHIFT)))

# The bad case must fail, and for the one fault that its expected.txt names.
# It holds the pins, netlist and timing model of a small block only.
check_views_bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_views.py --def $(VIEWS_CHECK_BAD)/block.def \
	        --lef $(VIEWS_CHECK_BAD)/block.lef --verilog $(VIEWS_CHECK_BAD)/block.v \
	        --sdc $(VIEWS_CHECK_BAD)/block.sdc \
	        --liberty slow $(VIEWS_CHECK_BAD)/block_slow.lib $(PDK_LIB_SLOW) --partial \
	        > $(BUILD)/views_bad.log 2>&1; then \
	    echo "check_views passed a bad input"; cat $(BUILD)/views_bad.log; exit 1; \
	fi
	@grep -qxF -f $(VIEWS_CHECK_BAD)/expected.txt $(BUILD)/views_bad.log || \
	    { echo "check_views failed for another reason"; cat $(BUILD)/views_bad.log; exit 1; }
	@echo "check_views rejects $(VIEWS_CHECK_BAD)"
