# ==============================================================================
# flow.mk - layout stages, checks and pictures
# ==============================================================================
# Included by the top Makefile after tools/tools.mk, which names PNR_RUN and
# the kit views. Each stage reads the previous stage's database from $(BUILD).

BUILD       ?= build/marcy_syn
DESIGN      ?= marcy_syn
SDC_FUNC    ?= constraints/marcy_syn_func.sdc
SDC_SHIFT   ?= constraints/marcy_syn_shift.sdc
PYTHON      ?= python3

export BUILD DESIGN SDC_FUNC SDC_SHIFT

FLOW_DIR    := flow
FLOW_COMMON := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/footprint.tcl \
               $(FLOW_DIR)/local_skew.tcl
FLOW_SDC    := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard $(dir $(SDC_FUNC))*.sdc))
FLOW_LOGS   := $(BUILD)/logs

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# stage name, script, previous database. With ROUTED_ECO = 1 a repair and
# incremental route on the routed database stands between route and finish.
FLOW_STAGES := \
    2_floorplan:floorplan:1_synth.v \
    3_scan_swap:scan_swap:2_floorplan.odb \
    4_pins:pins:3_scan_swap.odb \
    5_pdn:pdn:4_pins.odb \
    6_gpl:global_place:5_pdn.odb \
    7_scan_stitch:scan_stitch:6_gpl.odb \
    8_place:place:7_scan_stitch.odb \
    9_cts:cts:8_place.odb \
    10_grt:global_route:9_cts.odb \
    11_route:route:10_grt.odb \
    $(if $(filter 1,$(ROUTED_ECO)),11_eco:eco:11_route.odb 12_final:finish:11_eco.odb,12_final:finish:11_route.odb)

# A build whose settings come from outside the scripts (a grade's pin plan,
# say) names their content stamp here, so that a changed setting reruns
# every stage.
FLOW_SETTINGS_STAMP ?=

define flow_stage
$(BUILD)/$(1).odb: $(BUILD)/$(3) $(FLOW_DIR)/$(2).tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SETTINGS_STAMP)
	@mkdir -p $(FLOW_LOGS)
	$(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || \
	    { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }
	@grep -E "checks passed|saved stage" $(FLOW_LOGS)/$(1).log | tail -n 1
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

.DELETE_ON_ERROR:

.PHONY: floorplan scan_swap pins pdn gpl scan_stitch place cts grt route eco final
floorplan:   $(BUILD)/2_floorplan.odb
scan_swap:   $(BUILD)/3_scan_swap.odb
pins:        $(BUILD)/4_pins.odb
pdn:         $(BUILD)/5_pdn.odb
gpl:         $(BUILD)/6_gpl.odb
scan_stitch: $(BUILD)/7_scan_stitch.odb
place:       $(BUILD)/8_place.odb
cts:         $(BUILD)/9_cts.odb
grt:         $(BUILD)/10_grt.odb
route:       $(BUILD)/11_route.odb
eco:         $(BUILD)/11_eco.odb
final:       $(BUILD)/12_final.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
FLOORPLAN_DEF  ?= $(BUILD)/8_place.def
FLOORPLAN_BAD  := tests/cases/floorplan_bad

.PHONY: check_floorplan test_check_floorplan place_picture
check_floorplan: $(FLOORPLAN_DEF:.def=.odb)
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
	    --def $(FLOORPLAN_DEF) --lef $(CELL_LEF) $(SRAM_LEFS)

# The check must reject the narrowed weight channel of the bad case.
test_check_floorplan:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
	        $(FLOORPLAN_BAD)/settings.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -qxF -f $(FLOORPLAN_BAD)/expected.txt $(BUILD)/floorplan_bad.log || \
	    { echo "check_floorplan failed for another reason"; cat $(BUILD)/floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejects $(FLOORPLAN_BAD)"

place_picture: $(BUILD)/reports/8_place.png

$(BUILD)/reports/%.png: $(BUILD)/%.odb scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/$*.def \
	    --lef $(CELL_LEF) $(SRAM_LEFS) --output $@
