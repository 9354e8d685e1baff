# ==============================================================================
# grade.mk - speed grade 130: revision C implemented afresh at 7.69 ns
# ==============================================================================
# Included by the top Makefile after the layout, revision B and revision C
# rules. The grade runs the same synthesis and layout scripts as the base in
# a build folder of its own, with four things set for it: the period (in its
# mode files), the RTL copy (revision C's patches on the frozen RTL), the pin
# plan and the spare set (both from revision C's final DEF, in
# grade_130/footprint_c.txt).

GRADE            := marcy_syn_130
GRADE_BUILD      := $(dir $(BUILD))$(GRADE)
GRADE_SRC        := $(GRADE_BUILD)/src
GRADE_DESIGN     := grade_130/design.json
GRADE_PLAN       := grade_130/footprint_c.txt
SIGNOFF_CONFIG_G := signoff/marcy_syn_130.toml
SDC_G_FUNC       := constraints/marcy_syn_130_func.sdc
SDC_G_SHIFT      := constraints/marcy_syn_130_shift.sdc
SDC_G_FILES      := $(SDC_G_FUNC) $(SDC_G_SHIFT) $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_FILES)

# The grade's period, for the own checks that read it from here
GRADE_PERIOD_NS  := 7.69

# The grade's tree came out 0.05 ns earlier than revision C's at the clock
# check of its first layout (2.647 against 2.698 ns), so a buffer between the
# port and the first trunk buffer delays every sink alike (flow/cts.tcl).
GRADE_ROOT_PAD   := sg13g2_buf_8

GRADE_PATCHES    := eco/rev_c/rtl.patch eco/rev_c/tb.patch
RTL_FILES_G       = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Revision C's RTL and bench: the frozen sources with revision C's patches,
# made again whenever a patch or a frozen source changes in content.
GRADE_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(GRADE_PATCHES)

$(eval $(call content_stamp,grade_src,$(GRADE_SOURCES),patches=$(GRADE_PATCHES)))

$(GRADE_SRC)/applied: $(call stamp_of,grade_src)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: grade_src
grade_src: $(GRADE_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
# One make of its own runs the base's rules in the grade's folder. The layout
# settings that the scripts take from outside are stamped by content, and
# every stage depends on the stamp.
GRADE_SETTINGS := pins=$(GRADE_PLAN) spares=$(GRADE_PLAN) local_targets=1 root_pad=$(GRADE_ROOT_PAD) routed_eco=1

$(eval $(call content_stamp,grade_flow,$(GRADE_PLAN),$(GRADE_SETTINGS)))

GRADE_MAKE = PIN_PLAN=$(GRADE_PLAN) SPARE_PLAN=$(GRADE_PLAN) LOCAL_CLOCK_TARGETS=1 CLOCK_ROOT_PAD=$(GRADE_ROOT_PAD) ROUTED_ECO=1 \
    $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC_FUNC=$(SDC_G_FUNC) SDC_SHIFT=$(SDC_G_SHIFT) \
    RTL_FILES="$(RTL_FILES_G)" SYNTH_NETLIST=$(GRADE_BUILD)/1_synth.v \
    SYNTH_REPORTS=$(GRADE_BUILD)/reports/synth SYNTH_STAGES=$(GRADE_BUILD)/synth_stages \
    FLOW_SETTINGS_STAMP=$(call stamp_of,grade_flow)

.PHONY: grade_synth grade_place grade_cts grade_grt grade_final grade_gds grade_equiv
grade_synth: grade_src $(call stamp_of,grade_flow)
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) synth

grade_place: grade_synth
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) place

grade_cts: grade_place
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) cts

grade_grt: grade_cts
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) grt

grade_final: grade_grt
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) final

grade_gds: grade_final
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) gds

grade_equiv: grade_final
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) equiv

# ------------------------------------------------------------------------------
# Clock check
# ------------------------------------------------------------------------------
# Insertion, skew and clock slew as for the released revisions, and the
# grade's local targets (flow/local_skew.tcl) on the extracted layout.
.PHONY: grade_clock_check
grade_clock_check: grade_final
	@echo "$(GRADE): $@"
	@$(GRADE_MAKE) -o $(GRADE_BUILD)/12_final.odb clock_check

# ------------------------------------------------------------------------------
# Bench and early checks
# ------------------------------------------------------------------------------
# The lock, the design file and every bench run at the grade's 7.69 ns, and
# the constraints and taps of the placed grade before the clock tree.
BENCH_CHECKS_G ?= lock,design,bench

.PHONY: bench_130 early_130
bench_130: $(GRADE_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_G) -j $(THREADS) --only $(BENCH_CHECKS_G) --out $(SIGNOFF_OUT)/bench_130

early_130: grade_place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_G) -j $(THREADS) --early $(GRADE_BUILD)/8_place.def --out $(SIGNOFF_OUT)/early_130

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# What the sign-off command does not measure, on the grade: insertion, skew,
# clock slew and the local targets; the floorplan, pin sides with the
# syndromes on the north edge, layers and utilization; scan shift through the
# eight chains of the routed netlist; the four-state run at 7.69 ns; and the
# equivalence of the synthesized and placed netlists with the RTL.
.PHONY: grade_floorplan grade_scan_shift grade_fourstate own_checks_130
grade_floorplan: grade_final
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --north-syndromes --spares spare_ \
	    --def $(GRADE_BUILD)/12_final.def --lef $(CELL_LEF) $(SRAM_LEFS)

grade_scan_shift: grade_final
	$(PYTHON) scripts/scan_shift.py $(GRADE_BUILD)/12_final.v --chains 8 --spares spare_

grade_fourstate: $(GRADE_SRC)/applied
	DESIGN_FILE=$(GRADE_DESIGN) FOURSTATE_BUILD=$(dir $(BUILD))tb/fourstate_130 bash tests/fourstate.sh

GRADE_OWN_CHECKS ?= grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate \
                    grade_equiv

own_checks_130:
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "GRADE OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "GRADE OWN CHECKS PASSED: $(GRADE_OWN_CHECKS)"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Units as for the released revisions, with the spares and the clock pads of
# the read ports marked
# The grade's own make has the grade's folder as BUILD and takes the base rule.
ifneq ($(abspath $(GRADE_BUILD)),$(abspath $(BUILD)))
$(GRADE_BUILD)/reports/12_final_units.png: $(GRADE_BUILD)/12_final.def scripts/unit_picture.py
	@mkdir -p $(dir $@)
	$(UNIT_PICTURE) --def $< --title "marcy_syn speed grade 130" \
	    --mark "spare cells" 00a0ff '^spare_' --mark "read port clock pads" d00000 '^clock_(macro|trunk_root)_' --output $@
endif

.PHONY: grade_picture
grade_picture: $(GRADE_BUILD)/reports/12_final_units.png
