# ==============================================================================
# rev_c.mk - revision C: the status snapshot crossing by functional ECO
# ==============================================================================
# Included by the top Makefile after eco/rev_b.mk, which names the revision B
# layout that revision C starts from.
#
# The frozen RTL and bench stay as they are. Revision C's changes are patches
# that are applied to a copy in $(ECO_C)/src, and every revision C step reads
# that copy.

ECO_C            := $(BUILD)/eco_c
ECO_C_SRC        := $(ECO_C)/src
SIGNOFF_CONFIG_C := signoff/marcy_syn_c.toml
DESIGN_C         := eco/rev_c/design.json

ECO_C_PATCHES    := eco/rev_c/rtl.patch eco/rev_c/tb.patch
RTL_FILES_C       = $(addprefix $(ECO_C_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The copy holds the RTL and the bench with its reference models. It is made
# again whenever a patch or a frozen source changes in content.
ECO_C_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(ECO_C_PATCHES)

$(eval $(call content_stamp,eco_c_src,$(ECO_C_SOURCES),patches=$(ECO_C_PATCHES)))

$(ECO_C_SRC)/applied: $(call stamp_of,eco_c_src)
	rm -rf $(ECO_C_SRC)
	mkdir -p $(ECO_C_SRC)
	cp -r rtl tb $(ECO_C_SRC)/
	@for patch in $(ECO_C_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_C_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(RTL_FILES_C): $(ECO_C_SRC)/applied ;

.PHONY: eco_c_src
eco_c_src: $(ECO_C_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis of revision C
# ------------------------------------------------------------------------------
# The same script and settings as the base, on the patched RTL
SYNTH_NETLIST_C := $(ECO_C)/1_synth.v

$(eval $(call content_stamp,synth_c,$(ECO_C_SRC)/applied $(RTL_FILES_C) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_VIEWS) tools/tools.mk,L=$(LAYERS_PER_PASS) top=$(DESIGN)))

$(SYNTH_NETLIST_C): $(call stamp_of,synth_c)
	@mkdir -p $(ECO_C)/logs
	RTL_FILES="$(RTL_FILES_C)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_C)/reports/synth \
	    SYNTH_STAGES=$(ECO_C)/synth_stages $(SYNTH_RUN) > $(ECO_C)/logs/1_synth.log 2>&1 || \
	    { tail -n 30 $(ECO_C)/logs/1_synth.log; exit 1; }
	@cat $(ECO_C)/reports/synth/results.txt

.PHONY: synth_c
synth_c: $(SYNTH_NETLIST_C)

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------
# Registers whose inputs changed, with their cones, from the two syntheses.
# Revision B has the base synthesis, since its ECO changed no function.
ECO_C_EDITS := $(ECO_C)/patch_edits.txt

$(ECO_C_EDITS): $(SYNTH_NETLIST) $(SYNTH_NETLIST_C) eco/cone_diff.py
	$(PYTHON) eco/cone_diff.py --old $(SYNTH_NETLIST) --new $(SYNTH_NETLIST_C) \
	    --liberty $(PDK_LIB_SLOW) $(SRAM_LIBS_SLOW) --output $(ECO_C)/patch_cones.json --edits $@.new \
	    > $(ECO_C)/patch_cones.log 2>&1 || { cat $(ECO_C)/patch_cones.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@grep -vE "^  " $(ECO_C)/patch_cones.log

# ------------------------------------------------------------------------------
# ECO on the routed revision B
# ------------------------------------------------------------------------------
ECO_C_INPUTS := eco/rev_c.tcl $(ECO_C_EDITS) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/settings.tcl \
                $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)

$(ECO_C)/12_final.odb: $(ECO_B)/12_final.odb $(ECO_C_INPUTS)
	@mkdir -p $(ECO_C)/logs
	SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) RCX_RULES=$(RCX_RULES) ECO_C_EDITS=$(ECO_C_EDITS) \
	    $(PNR_RUN) eco/rev_c.tcl > $(ECO_C)/logs/eco_c.log 2>&1 || \
	    { tail -n 40 $(ECO_C)/logs/eco_c.log; exit 1; }
	@grep -E "^(rev_b|placed|eco) |^patch |^spare|nets to route|router violations|checks passed" $(ECO_C)/logs/eco_c.log

$(ECO_C)/12_final.def $(ECO_C)/12_final.v $(ECO_C)/base_inventory.txt $(ECO_C)/eco_inventory.txt: $(ECO_C)/12_final.odb

# ------------------------------------------------------------------------------
# Change count
# ------------------------------------------------------------------------------
# All changes within the requirements' 4%, spares included, and the fix alone
# within 1%. The new registers are the only new sinks of the clock tree.
ECO_C_MAX_FIX_PCT ?= 1.0
ECO_COUNT_C = $(PYTHON) eco/count_changes_c.py --max-changed-pct $(ECO_MAX_CHANGED_PCT) \
    --max-fix-pct $(ECO_C_MAX_FIX_PCT) --spare-prefix spare_ --edits $(ECO_C_EDITS)

$(ECO_C)/reports/changes.rpt: $(ECO_C)/base_inventory.txt $(ECO_C)/eco_inventory.txt eco/count_changes.py eco/count_changes_c.py
	$(ECO_COUNT_C) --base $(ECO_C)/base_inventory.txt --eco $(ECO_C)/eco_inventory.txt > $@.new || \
	    { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# Three bad layouts made from the records must fail: the fix grown past 1% by
# moving cells of revision B, a clock cell resized, and a spare flop hung on a
# leaf net.
ECO_C_BAD := $(ECO_C)/count_bad

.PHONY: eco_c_count_bad
eco_c_count_bad: $(ECO_C)/base_inventory.txt $(ECO_C)/eco_inventory.txt
	@mkdir -p $(ECO_C_BAD)
	@awk '$$1 == "cell" && $$2 !~ /^spare_/ && NR % 90 == 0 { $$4 = $$4 + 480 } { print }' \
	    $(ECO_C)/eco_inventory.txt > $(ECO_C_BAD)/moved.txt
	@buffer=$$(awk '$$1 == "clock" && $$3 ~ /\// { split($$3, pin, "/"); print pin[1]; exit }' \
	    $(ECO_C)/base_inventory.txt) \
	awk '$$1 == "cell" && $$2 == ENVIRON["buffer"] { $$3 = $$3 "_resized" } { print }' \
	    $(ECO_C)/eco_inventory.txt > $(ECO_C_BAD)/clock.txt
	@spare=$$(awk '$$1 == "cell" && $$2 ~ /^spare_.*_flop_/ { print $$2; exit }' $(ECO_C)/eco_inventory.txt) \
	awk '$$1 == "clock" && !done && $$3 ~ /\// { $$0 = $$0 " " ENVIRON["spare"] "/CLK"; done = 1 } { print }' \
	    $(ECO_C)/eco_inventory.txt > $(ECO_C_BAD)/spare_clock.txt
	@for case in moved clock spare_clock; do \
	    if $(ECO_COUNT_C) --base $(ECO_C)/base_inventory.txt --eco $(ECO_C_BAD)/$$case.txt \
	            > $(ECO_C_BAD)/$$case.log 2>&1; then \
	        echo "eco_c_count_bad: the $$case case passed"; exit 1; \
	    fi; \
	    grep -q "^FAIL" $(ECO_C_BAD)/$$case.log || \
	        { echo "eco_c_count_bad: the $$case case failed for another reason"; cat $(ECO_C_BAD)/$$case.log; exit 1; }; \
	    grep "^FAIL" $(ECO_C_BAD)/$$case.log | head -n 1; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The ECO netlist against revision C's RTL, with scan held off
$(ECO_C)/equiv.pass: $(ECO_C)/12_final.v $(SYNTH_NETLIST_C) $(EQUIV_SCRIPT)
	RTL_FILES="$(RTL_FILES_C)" SYNTH_STAGES=$(ECO_C)/synth_stages $(EQUIV_RUN) eco_c $(ECO_C)/12_final.v scan
	@touch $@

# ------------------------------------------------------------------------------
# Layout stream and picture
# ------------------------------------------------------------------------------
ECO_C_GDS_INPUTS := --def $(ECO_C)/12_final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
                    --gds $(CELL_GDS) $(SRAM_GDS) --map $(KLAYOUT_MAP)

$(ECO_C)/12_final.gds: $(ECO_C)/12_final.odb $(FLOW_DIR)/gds.py
	@mkdir -p $(ECO_C)/logs $(ECO_C)/reports
	$(PYTHON) $(FLOW_DIR)/gds.py $(ECO_C_GDS_INPUTS) --output $@ \
	    --picture $(ECO_C)/reports/12_final.png --layer-properties $(KLAYOUT_LYP) \
	    > $(ECO_C)/logs/12_gds.log 2>&1 || { cat $(ECO_C)/logs/12_gds.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: eco_c eco_c_equiv eco_c_signoff
eco_c: $(ECO_C)/12_final.gds $(ECO_C)/reports/changes.rpt

eco_c_equiv: $(ECO_C)/equiv.pass

eco_c_signoff: eco_c
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) -j $(THREADS) --out $(SIGNOFF_OUT)/marcy_syn_c

# ------------------------------------------------------------------------------
# Bench of revision C
# ------------------------------------------------------------------------------
# Continuous integration runs the patched bench on the patched RTL beside the
# base's bench.
BENCH_CHECKS_C ?= design,bench

.PHONY: bench_c
bench_c: $(ECO_C_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) -j $(THREADS) --only $(BENCH_CHECKS_C) --out $(SIGNOFF_OUT)/bench_c

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Units as for the other revisions, with the fix's cells and the spares marked
$(ECO_C)/reports/12_final_units.png: $(ECO_C)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(UNIT_PICTURE) --def $< --title "marcy_syn revision C: fix cells and spares marked" \
	    --mark "ECO fix cells" d00000 '^(eco_c_|u_status_reset\.)' \
	    --mark "spare cells" 00a0ff '^spare_' --output $@

.PHONY: eco_c_picture
eco_c_picture: $(ECO_C)/reports/12_final_units.png
include eco/rev_c/proof.mk
