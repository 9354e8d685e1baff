# ==============================================================================
# rev_b.mk - revision B ECO, its checks and its layout stream
# ==============================================================================
# Included by the top Makefile after tools/tools.mk and the layout rules, which
# name PNR_RUN, the kit views and $(BUILD)/12_final.odb.

ECO_B            := $(BUILD)/eco_b
SDC_B_FUNC       := constraints/marcy_syn_b_func.sdc
SDC_B_SHIFT      := constraints/marcy_syn_b_shift.sdc
SIGNOFF_CONFIG_B := signoff/marcy_syn_b.toml

# At most this share of the base instances may be added, resized or moved.
ECO_MAX_CHANGED_PCT ?= 4.0

RCX_RULES   ?= $(PDK_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KLAYOUT_MAP ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_LYP ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.lyp

ECO_B_INPUTS := eco/rev_b.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/settings.tcl \
                $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)

# ------------------------------------------------------------------------------
# ECO on the routed base
# ------------------------------------------------------------------------------
$(ECO_B)/12_final.odb: $(BUILD)/12_final.odb $(ECO_B_INPUTS)
	@mkdir -p $(ECO_B)/logs
	SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) RCX_RULES=$(RCX_RULES) \
	    $(PNR_RUN) eco/rev_b.tcl > $(ECO_B)/logs/eco_b.log 2>&1 || \
	    { tail -n 40 $(ECO_B)/logs/eco_b.log; exit 1; }
	@grep -E "^(base|moved|eco) |output buffers|router violations|checks passed" $(ECO_B)/logs/eco_b.log

$(ECO_B)/12_final.def $(ECO_B)/12_final.v $(ECO_B)/base_inventory.txt $(ECO_B)/eco_inventory.txt: $(ECO_B)/12_final.odb

# ------------------------------------------------------------------------------
# Change count
# ------------------------------------------------------------------------------
ECO_COUNT = $(PYTHON) eco/count_changes.py --max-changed-pct $(ECO_MAX_CHANGED_PCT)

$(ECO_B)/reports/changes.rpt: $(ECO_B)/base_inventory.txt $(ECO_B)/eco_inventory.txt eco/count_changes.py
	$(ECO_COUNT) --base $(ECO_B)/base_inventory.txt --eco $(ECO_B)/eco_inventory.txt > $@.new || \
	    { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# Two bad layouts made from the base record must both fail: one with 5% of
# the cells moved, one with the first clock cell of the record resized.
ECO_BAD := $(ECO_B)/count_bad

.PHONY: eco_b_count_bad
eco_b_count_bad: $(ECO_B)/base_inventory.txt
	@mkdir -p $(ECO_BAD)
	@awk '$$1 == "cell" && NR % 20 == 0 { $$4 = $$4 + 480 } { print }' \
	    $(ECO_B)/base_inventory.txt > $(ECO_BAD)/moved.txt
	@buffer=$$(awk '$$1 == "clock" && $$3 ~ /\// { split($$3, pin, "/"); print pin[1]; exit }' \
	    $(ECO_B)/base_inventory.txt) \
	awk '$$1 == "cell" && $$2 == ENVIRON["buffer"] { $$3 = $$3 "_resized" } { print }' \
	    $(ECO_B)/base_inventory.txt > $(ECO_BAD)/clock.txt
	@for case in moved clock; do \
	    if $(ECO_COUNT) --base $(ECO_B)/base_inventory.txt --eco $(ECO_BAD)/$$case.txt \
	            > $(ECO_BAD)/$$case.log 2>&1; then \
	        echo "eco_b_count_bad: the $$case case passed"; exit 1; \
	    fi; \
	    grep -q "^FAIL" $(ECO_BAD)/$$case.log || \
	        { echo "eco_b_count_bad: the $$case case failed for another reason"; cat $(ECO_BAD)/$$case.log; exit 1; }; \
	    grep "^FAIL" $(ECO_BAD)/$$case.log | head -n 1; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The ECO netlist against the RTL, with scan held off as for the base layout.
$(ECO_B)/equiv.pass: $(ECO_B)/12_final.v $(EQUIV_SCRIPT)
	$(EQUIV_RUN) eco_b $(ECO_B)/12_final.v scan
	@touch $@

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------
ECO_B_GDS_INPUTS := --def $(ECO_B)/12_final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
                    --gds $(CELL_GDS) $(SRAM_GDS) --map $(KLAYOUT_MAP)

$(ECO_B)/12_final.gds: $(ECO_B)/12_final.odb $(FLOW_DIR)/gds.py
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	$(PYTHON) $(FLOW_DIR)/gds.py $(ECO_B_GDS_INPUTS) --output $@ \
	    --picture $(ECO_B)/reports/12_final.png --layer-properties $(KLAYOUT_LYP) \
	    > $(ECO_B)/logs/12_gds.log 2>&1 || { cat $(ECO_B)/logs/12_gds.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: eco_b eco_b_equiv eco_b_signoff
eco_b: $(ECO_B)/12_final.gds $(ECO_B)/reports/changes.rpt

eco_b_equiv: $(ECO_B)/equiv.pass

eco_b_signoff: eco_b
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(THREADS) --out $(SIGNOFF_OUT)/marcy_syn_b

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views of revision B come from its own layout and constraints, written
# by the same rules as the base's into $(ECO_B)/views and checked against the
# pin edges and order of revision B. The ECO database is taken as built, so
# make does not look for the base stages in that folder.
.PHONY: views_b
views_b: eco_b
	$(MAKE) --no-print-directory BUILD=$(ECO_B) SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) \
	    VIEWS_DIR=$(ECO_B)/views VIEWS_WORK=$(ECO_B)/views_work FLOW_LOGS=$(ECO_B)/logs VIEWS_REVISION=b \
	    VIEWS_SDC_FILES="$(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)" \
	    VIEWS_SDC_SHIFT=$(SDC_B_SHIFT) \
	    -o $(ECO_B)/12_final.odb -o $(ECO_B)/12_final.gds -o $(ECO_B)/12_final.def views
