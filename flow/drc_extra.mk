# ==============================================================================
# drc_extra.mk - the kit's full DRC deck with its extra rules
# ==============================================================================

# Sign-off leaves the kit's extra rules out at this size. The full deck takes
# about 95 minutes on the final GDS, so it runs only on request. It exits 1 on
# any marker, so the markers are judged here: every one must lie in a macro
# as the kit delivers it.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_DRC        := $(PDK_DIR)/libs.tech/klayout/tech/drc/run_drc.py
DRC_EXTRA_DIR  := $(BUILD)/drc_extra
DRC_BAD        := tests/cases/drc_bad

.PHONY: drc_extra drc_extra_bad
drc_extra: $(BUILD)/12_final.gds
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	-$(KLAYOUT_PYTHON) $(KIT_DRC) --path=$< --topcell=$(DESIGN) --mp=$(THREADS) --no_density \
	    --run_dir=$(DRC_EXTRA_DIR)/run > $(DRC_EXTRA_DIR)/drc.log 2>&1
	@grep -q "Total DRC Run time" $(DRC_EXTRA_DIR)/drc.log || \
	    { echo "the kit's deck did not finish"; tail -n 20 $(DRC_EXTRA_DIR)/drc.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_markers.py --gds $< --macro-prefix RM_IHPSG13 $(DRC_EXTRA_DIR)/run/*.lyrdb

drc_extra_bad:
	@mkdir -p $(BUILD)/drc_bad
	$(KLAYOUT_PYTHON) $(DRC_BAD)/make_case.py $(BUILD)/drc_bad
	@if $(KLAYOUT_PYTHON) scripts/drc_markers.py --gds $(BUILD)/drc_bad/block.gds --macro-prefix RM_IHPSG13 \
	        $(BUILD)/drc_bad/block.lyrdb > $(BUILD)/drc_bad/markers.log 2>&1; then \
	    echo "drc_markers passed a marker outside the macros"; exit 1; \
	fi
	@grep -qx "FAIL markers outside the macros" $(BUILD)/drc_bad/markers.log || \
	    { echo "drc_markers failed for another reason"; cat $(BUILD)/drc_bad/markers.log; exit 1; }
	@echo "drc_markers rejects $(DRC_BAD)"
