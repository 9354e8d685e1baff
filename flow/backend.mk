# ==============================================================================
# backend.mk - final layout stream and clock tree check
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit views and limits
# ------------------------------------------------------------------------------
RCX_RULES      ?= $(PDK_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KLAYOUT_MAP    ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_LYP    ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.lyp

CLOCK_MAX_INSERTION_NS ?= 3.0
CLOCK_MAX_SKEW_NS      ?= 0.6

export RCX_RULES

# ------------------------------------------------------------------------------
# Layout stream and picture
# ------------------------------------------------------------------------------
GDS_INPUTS := --def $(BUILD)/12_final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
              --gds $(CELL_GDS) $(SRAM_GDS) --map $(KLAYOUT_MAP)

$(BUILD)/12_final.gds: $(BUILD)/12_final.odb $(FLOW_DIR)/gds.py
	@mkdir -p $(FLOW_LOGS) $(BUILD)/reports
	$(PYTHON) $(FLOW_DIR)/gds.py $(GDS_INPUTS) --output $@ \
	    --picture $(BUILD)/reports/12_final_layout.png --layer-properties $(KLAYOUT_LYP) \
	    > $(FLOW_LOGS)/12_gds.log 2>&1 || { cat $(FLOW_LOGS)/12_gds.log; rm -f $@; exit 1; }
	@tail -n 2 $(FLOW_LOGS)/12_gds.log

# ------------------------------------------------------------------------------
# Pictures of the routed block
# ------------------------------------------------------------------------------
# Cells coloured by unit with the syndrome nets, sized for a page 480 pixels
# wide, and the stream picture redrawn from the GDS for the run records.
UNIT_PICTURE := $(PYTHON) scripts/unit_picture.py --lef $(CELL_LEF) $(SRAM_LEFS)
REVB_BUILD   := $(BUILD)/eco_b

$(BUILD)/reports/12_final_units.png: $(BUILD)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(UNIT_PICTURE) --def $< --title "marcy_syn base layout" --output $@

$(REVB_BUILD)/reports/12_final_units.png: $(REVB_BUILD)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(UNIT_PICTURE) --def $< --title "marcy_syn revision B" --output $@

$(BUILD)/reports/12_final_layers.png: $(BUILD)/12_final.gds scripts/gds_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/gds_picture.py --gds $< --layer-properties $(KLAYOUT_LYP) --output $@

.PHONY: readme_picture final_picture
readme_picture: $(BUILD)/reports/12_final_units.png $(REVB_BUILD)/reports/12_final_units.png
final_picture: $(BUILD)/reports/12_final_layers.png

# ------------------------------------------------------------------------------
# Clock tree check
# ------------------------------------------------------------------------------
CLOCK_CHECK := $(PYTHON) scripts/clock_check.py --def $(BUILD)/12_final.def \
    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
    --liberty-slow $(PDK_LIB_SLOW) $(SRAM_LIBS_SLOW) \
    --liberty-fast $(PDK_LIB_FAST) $(SRAM_LIBS_FAST) \
    --rules $(RCX_RULES) --pnr-run "$(PNR_RUN)" \
    --max-insertion $(CLOCK_MAX_INSERTION_NS) --max-skew $(CLOCK_MAX_SKEW_NS)

# A grade with LOCAL_CLOCK_TARGETS = 1 has its local targets judged too.
CLOCK_CHECK_LOCAL = $(if $(filter 1,$(LOCAL_CLOCK_TARGETS)),--local-targets $(FLOW_DIR)/local_skew.tcl)

clock_check: $(BUILD)/12_final.odb
	@mkdir -p $(BUILD)/reports
	$(CLOCK_CHECK) $(CLOCK_CHECK_LOCAL) --mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT) \
	    --work $(BUILD)/clock_check > $(BUILD)/reports/12_clock_check.rpt 2>&1; \
	    status=$$?; cat $(BUILD)/reports/12_clock_check.rpt; exit $$status

# The bad case must fail, and for the reasons that its expected.txt lists:
# tighter bounds and a clock slew limit that the tree does not meet.
CLOCK_BAD := tests/cases/clock_bad

clock_check_bad: $(BUILD)/12_final.odb
	@mkdir -p $(BUILD)/reports
	@if $(CLOCK_CHECK) --limits $(CLOCK_BAD)/limits.toml --mode func $(CLOCK_BAD)/clock_slew.sdc \
	        --work $(BUILD)/clock_check_bad > $(BUILD)/reports/12_clock_check_bad.rpt 2>&1; then \
	    echo "clock_check passed a bad input"; exit 1; \
	fi
	@while read -r line; do \
	    grep -qF "$$line" $(BUILD)/reports/12_clock_check_bad.rpt || \
	        { echo "clock_check failed without: $$line"; cat $(BUILD)/reports/12_clock_check_bad.rpt; exit 1; }; \
	done < $(CLOCK_BAD)/expected.txt
	@echo "clock_check rejects $(CLOCK_BAD)"

.PHONY: gds clock_check clock_check_bad
gds: $(BUILD)/12_final.gds

# The local targets of a fast grade must fail on the released base, whose
# tree clocks every read port's capture registers 0.15 to 0.22 ns after their
# macro at the slow corner.
clock_check_local_bad: $(BUILD)/12_final.odb
	@mkdir -p $(BUILD)/reports
	@if $(CLOCK_CHECK) --local-targets $(FLOW_DIR)/local_skew.tcl --mode func $(SDC_FUNC) \
	        --work $(BUILD)/clock_check_local_bad > $(BUILD)/reports/12_clock_check_local_bad.rpt 2>&1; then \
	    echo "clock_check passed the local targets on the base layout"; exit 1; \
	fi
	@grep -q "^FAIL func slow: local target: .* over +0.100" $(BUILD)/reports/12_clock_check_local_bad.rpt || \
	    { echo "clock_check failed without a local target"; cat $(BUILD)/reports/12_clock_check_local_bad.rpt; exit 1; }
	@echo "clock_check rejects the local targets on the base layout: $$(grep -c '^FAIL func slow: local target' $(BUILD)/reports/12_clock_check_local_bad.rpt) read ports"

.PHONY: clock_check_local_bad
