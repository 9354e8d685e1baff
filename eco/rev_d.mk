# ==============================================================================
# rev_d.mk - revision D: REV register by metal-only ECO
# ==============================================================================
# Included by the top Makefile after eco/rev_c.mk. Revision D's build folder
# lies under revision C's, whose final layout it starts from.

ECO_D            := $(ECO_C)/eco_d
ECO_D_SRC        := $(ECO_D)/src
SIGNOFF_CONFIG_RD := signoff/marcy_syn_d.toml
DESIGN_RD        := eco/rev_d/design.json

ECO_D_PATCHES    := eco/rev_c/rtl.patch eco/rev_c/tb.patch eco/rev_d/rtl.patch eco/rev_d/tb.patch
RTL_FILES_RD       = $(addprefix $(ECO_D_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Revision C's patches first, then revision D's, on a copy of the frozen RTL
# and bench.
ECO_D_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(ECO_D_PATCHES)

$(eval $(call content_stamp,eco_d_src,$(ECO_D_SOURCES),patches=$(ECO_D_PATCHES)))

$(ECO_D_SRC)/applied: $(call stamp_of,eco_d_src)
	rm -rf $(ECO_D_SRC)
	mkdir -p $(ECO_D_SRC)
	cp -r rtl tb $(ECO_D_SRC)/
	@for patch in $(ECO_D_PATCHES); do \
	    test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_D_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(RTL_FILES_RD): $(ECO_D_SRC)/applied ;

.PHONY: eco_d_src
eco_d_src: $(ECO_D_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis of revision D
# ------------------------------------------------------------------------------
# The same script and settings as the base, on the patched RTL. Sign-off's
# equivalence compares the ECO netlist with it.
SYNTH_NETLIST_RD := $(ECO_D)/1_synth.v

$(eval $(call content_stamp,synth_d,$(ECO_D_SRC)/applied $(RTL_FILES_RD) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_VIEWS) tools/tools.mk,L=$(LAYERS_PER_PASS) top=$(DESIGN)))

$(SYNTH_NETLIST_RD): $(call stamp_of,synth_d)
	@mkdir -p $(ECO_D)/logs
	RTL_FILES="$(RTL_FILES_RD)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_D)/reports/synth \
	    SYNTH_STAGES=$(ECO_D)/synth_stages $(SYNTH_RUN) > $(ECO_D)/logs/1_synth.log 2>&1 || \
	    { tail -n 30 $(ECO_D)/logs/1_synth.log; exit 1; }
	@cat $(ECO_D)/reports/synth/results.txt

.PHONY: synth_d
synth_d: $(SYNTH_NETLIST_RD)

# ------------------------------------------------------------------------------
# Bench of revision D
# ------------------------------------------------------------------------------
BENCH_CHECKS_RD ?= design,bench

.PHONY: bench_d
bench_d: $(ECO_D_SRC)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG_RD) -j $(THREADS) --only $(BENCH_CHECKS_RD) --out $(SIGNOFF_OUT)/bench_d

include eco/rev_d/start.mk

# ------------------------------------------------------------------------------
# ECO on the routed revision C
# ------------------------------------------------------------------------------
# Three sessions: the netlist edits on revision C's database, the changed
# nets routed where every other net is held as special wiring, and the final
# layout read from the spliced DEF.
ECO_D_MAP           := eco/rev_d/spare_map.tsv
ECO_D_ROUTE_THREADS ?= 4
ECO_D_ENV = BUILD=$(BUILD) SDC_FUNC=$(SDC_B_FUNC) SDC_SHIFT=$(SDC_B_SHIFT) RCX_RULES=$(RCX_RULES) \
            ECO_D_SPARE_MAP=$(ECO_D_MAP) ECO_D_ROUTE_THREADS=$(ECO_D_ROUTE_THREADS)
ECO_D_SCRIPTS := eco/rev_d.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/settings.tcl

$(ECO_D)/patched.def: $(ECO_D)/start.pass $(ECO_C)/12_final.odb $(ECO_D_MAP) $(ECO_D_SCRIPTS)
	@mkdir -p $(ECO_D)/logs
	$(ECO_D_ENV) ECO_D_STEP=patch $(PNR_RUN) eco/rev_d.tcl > $(ECO_D)/logs/patch.log 2>&1 || \
	    { tail -n 30 $(ECO_D)/logs/patch.log; exit 1; }
	@grep -E "^(spare map|patch|nets to route)" $(ECO_D)/logs/patch.log

$(ECO_D)/changed_nets.txt $(ECO_D)/patched.odb: $(ECO_D)/patched.def

$(ECO_D)/routed_scratch.def: $(ECO_D)/patched.def $(ECO_D_SCRIPTS) $(SDC_B_FUNC)
	$(ECO_D_ENV) ECO_D_STEP=route $(PNR_RUN) eco/rev_d.tcl > $(ECO_D)/logs/route.log 2>&1 || \
	    { tail -n 30 $(ECO_D)/logs/route.log; exit 1; }
	@grep -E "^(held nets|router violations|route layer|antenna nets|route:)" $(ECO_D)/logs/route.log

$(ECO_D)/12_final.def: $(ECO_D)/routed_scratch.def $(ECO_D)/patched.def $(ECO_C)/12_final.def eco/rev_d/splice_def.py
	$(PYTHON) eco/rev_d/splice_def.py --patched $(ECO_D)/patched.def --routed $(ECO_D)/routed_scratch.def \
	    --reference $(ECO_C)/12_final.def --changed $(ECO_D)/changed_nets.txt --tech-lef $(TECH_LEF) \
	    --output $@ > $(ECO_D)/logs/splice.log 2>&1 || { cat $(ECO_D)/logs/splice.log; rm -f $@; exit 1; }
	@cat $(ECO_D)/logs/splice.log

$(ECO_D)/12_final.odb: $(ECO_D)/12_final.def $(ECO_D_SCRIPTS) $(SDC_B_FUNC) $(SDC_B_SHIFT) $(SDC_COMMON)
	$(ECO_D_ENV) ECO_D_STEP=final $(PNR_RUN) eco/rev_d.tcl > $(ECO_D)/logs/final.log 2>&1 || \
	    { tail -n 40 $(ECO_D)/logs/final.log; exit 1; }
	@grep -E "^eco_d |^final:" $(ECO_D)/logs/final.log

$(ECO_D)/12_final.v $(ECO_D)/12_final.spef: $(ECO_D)/12_final.odb

# Revision C's ring path, for the record
$(ECO_C)/reports/eco_c_ring_path.rpt: $(ECO_C)/12_final.odb $(ECO_D_SCRIPTS)
	@mkdir -p $(ECO_D)/logs
	$(ECO_D_ENV) ECO_D_STEP=before $(PNR_RUN) eco/rev_d.tcl > $(ECO_D)/logs/before.log 2>&1 || \
	    { tail -n 30 $(ECO_D)/logs/before.log; exit 1; }
	@mv -f $(ECO_D)/reports/eco_c_ring_path.rpt $@

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------
$(ECO_D)/12_final.gds: $(ECO_D)/12_final.def $(FLOW_DIR)/gds.py
	@mkdir -p $(ECO_D)/logs $(ECO_D)/reports
	$(PYTHON) $(FLOW_DIR)/gds.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --map $(KLAYOUT_MAP) --output $@ \
	    --picture $(ECO_D)/reports/12_final.png --layer-properties $(KLAYOUT_LYP) \
	    > $(ECO_D)/logs/12_gds.log 2>&1 || { cat $(ECO_D)/logs/12_gds.log; rm -f $@; exit 1; }

.PHONY: eco_d
eco_d: $(ECO_D)/12_final.gds $(ECO_D)/12_final.odb $(ECO_C)/reports/eco_c_ring_path.rpt

# ------------------------------------------------------------------------------
# Own checks of the layout
# ------------------------------------------------------------------------------
# The ECO netlist against revision D's RTL with scan held off, and scan shift
# through all eight chains of the ECO netlist
$(ECO_D)/equiv.pass: $(ECO_D)/12_final.v $(SYNTH_NETLIST_RD) $(EQUIV_SCRIPT)
	RTL_FILES="$(RTL_FILES_RD)" SYNTH_STAGES=$(ECO_D)/synth_stages $(EQUIV_RUN) eco_d $(ECO_D)/12_final.v scan
	@touch $@

.PHONY: eco_d_equiv eco_d_scan_shift
eco_d_equiv: $(ECO_D)/equiv.pass

# Revision C's ECO added its status reset synchronizer off the chains, which
# shift mode bypasses, so its two flops are named. The bad case names one of
# them only and must fail on the other.
SCAN_OFF_CHAIN_D := u_status_reset.sync_q1$$_DFF_PN0_ u_status_reset.sync_q2$$_DFF_PN0_

.PHONY: eco_d_scan_shift_bad
eco_d_scan_shift: $(ECO_D)/12_final.v
	$(PYTHON) scripts/scan_shift.py $(ECO_D)/12_final.v --chains 8 --spares spare_ \
	    $(foreach name,$(SCAN_OFF_CHAIN_D),--off-chain '$(name)')

eco_d_scan_shift_bad: $(ECO_D)/12_final.v
	@if $(PYTHON) scripts/scan_shift.py $(ECO_D)/12_final.v --chains 8 --spares spare_ --trace-only \
	        --off-chain '$(firstword $(SCAN_OFF_CHAIN_D))' > $(ECO_D)/scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed with one of the two off-chain flops unnamed"; exit 1; \
	fi
	@grep -q "^1 flip-flops on no chain, first u_status_reset.sync_q2" $(ECO_D)/scan_shift_bad.log || \
	    { echo "scan_shift failed for another reason"; cat $(ECO_D)/scan_shift_bad.log; exit 1; }
	@echo "scan_shift rejects the layout with u_status_reset.sync_q2 unnamed"

.PHONY: eco_d_fourstate
eco_d_fourstate: $(ECO_D_SRC)/applied
	DESIGN_FILE=$(DESIGN_RD) FOURSTATE_BUILD=$(dir $(BUILD))tb/fourstate_d bash tests/fourstate.sh

# Mask layers that differ from revision C's
$(ECO_D)/reports/layer_diff.txt: $(ECO_C)/12_final.gds $(ECO_D)/12_final.gds eco/rev_d/layer_diff.py
	$(KLAYOUT_PYTHON) eco/rev_d/layer_diff.py --old $(ECO_C)/12_final.gds --new $(ECO_D)/12_final.gds \
	    > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# Changed wiring and the spares by the ring node
$(ECO_D)/reports/eco_d_wiring.png: $(ECO_C)/12_final.gds $(ECO_D)/12_final.gds $(ECO_D)/12_final.def \
        $(ECO_D_MAP) eco/rev_d/eco_picture.py
	$(KLAYOUT_PYTHON) eco/rev_d/eco_picture.py --old-gds $(ECO_C)/12_final.gds --new-gds $(ECO_D)/12_final.gds \
	    --def $(ECO_D)/12_final.def --lef $(CELL_LEF) --spare-map $(ECO_D_MAP) --output $@

.PHONY: eco_d_layers eco_d_picture
eco_d_layers: $(ECO_D)/reports/layer_diff.txt
eco_d_picture: $(ECO_D)/reports/eco_d_wiring.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: eco_d_signoff
eco_d_signoff: eco_d
	$(SIGNOFF) run $(SIGNOFF_CONFIG_RD) -j $(THREADS) --out $(SIGNOFF_OUT)/marcy_syn_d

# ------------------------------------------------------------------------------
# Ring path on sign-off's parasitics
# ------------------------------------------------------------------------------
# The ring path into bit 2 of the ring byte that the ECO lengthens, timed on
# the routed databases of revisions C and D with the parasitics of their own
# sign-off runs, one corner a session: setup at slow and hold at fast in both
# modes. The ECO's own figures come from its extraction in the same session
# as all corners; these come from sign-off's extraction of each corner.
RING_PATHS_LIST := eco/rev_d/ring_paths.tsv
RING_PATHS_OUT  := $(ECO_D)/reports/ring_paths

# $(call ring_paths,REVISION,ROUTED DATABASE,SIGN-OFF FOLDER)
define ring_paths
	@mkdir -p $(RING_PATHS_OUT)
	@for case in func:slow:setup func:fast:hold shift:slow:setup shift:fast:hold; do \
	    mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; side=$${rest#*:}; \
	    spef=$$(ls $(3)/parasitics/$${corner}_*.spef) || exit 1; \
	    sdc=$(SDC_B_FUNC); [ $$mode = shift ] && sdc=$(SDC_B_SHIFT); \
	    out=$(RING_PATHS_OUT)/$(1)_$${mode}_$${corner}_$${side}; \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SIDE=$$side PATHS_ODB=$(2) \
	    PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_LIST=$(RING_PATHS_LIST) PATHS_OUT=$$out.rpt \
	    $(PNR_RUN) scripts/endpoint_paths.tcl > $$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
	    grep -q "^paths $$mode $$corner $$side: 1 reported" $$out.log || { tail -n 5 $$out.log; exit 1; }; \
	    start=$$(awk '/^Startpoint:/ { print $$2; exit }' $$out.rpt); \
	    slack=$$(awk '/slack \((MET|VIOLATED)\)/ { print $$1; exit }' $$out.rpt); \
	    test -n "$$start" -a -n "$$slack" || { echo "ring_paths: no start or slack in $$out.rpt"; exit 1; }; \
	    printf "ring path %s %-5s %-4s %-5s slack %s ns from %s\n" $(1) $$mode $$corner $$side $$slack $$start; \
	done
endef

.PHONY: d_ring_paths
d_ring_paths: $(ECO_D)/12_final.odb $(ECO_C)/12_final.odb
	$(call ring_paths,c,$(ECO_C)/12_final.odb,$(SIGNOFF_OUT)/marcy_syn_c)
	$(call ring_paths,d,$(ECO_D)/12_final.odb,$(SIGNOFF_OUT)/marcy_syn_d)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
D_OWN_CHECKS ?= eco_d_start_bad eco_d_equiv eco_d_scan_shift eco_d_scan_shift_bad eco_d_fourstate d_clock_check \
                lockstep_d lockstep_d_bad d_ring_paths

.PHONY: own_checks_d
own_checks_d:
	@failed=""; \
	for check in $(D_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "D OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "D OWN CHECKS PASSED: $(D_OWN_CHECKS)"
