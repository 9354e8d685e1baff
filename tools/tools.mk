# ==============================================================================
# tools.mk - tool commands, options and kit views
# ==============================================================================

# ------------------------------------------------------------------------------
# Tool commands
# ------------------------------------------------------------------------------
SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQUIV         ?= eqcheck
SIGNOFF       ?= signoff

# Simulator command for the project's own simulation scripts
SIMULATOR     ?= $(SIM) sim --threads 2 --build-threads 2
export SIMULATOR

# Simulator build whose $dumpfile writes SAIF, keeping the names that begin
# with an underscore (synthesized cells):
# $(SIM_SAIF) -f FILES.f --top-module TOP -Mdir FOLDER -o NAME, then FOLDER/NAME runs
SIM_SAIF      ?= $(SIM) verilate --binary --timing --trace-saif --trace-underscore --build-jobs 2 \
                 -Wno-fatal -Wno-lint -Wno-style
export SIM_SAIF

# Cell models from Liberty for gate-level runs: $(CELL_MODELS) LIBERTY OUTPUT
CELL_MODELS   ?= env SYNTH=$(SYNTH) bash $(abspath tools/cell_models.sh)
export CELL_MODELS

THREADS       ?= 4
SYNTH_THREADS ?= $(THREADS)
PNR_THREADS   ?= $(THREADS)

EQUIV_THREADS ?= $(THREADS)

# Batch run of a layout script: $(PNR_RUN) script.tcl
PNR_RUN       ?= $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# Options of the place-and-route tool beyond OpenROAD's: the tree builder's
# skew bound and the detailed router's time limit
export CTS_TOOL_ARGS   ?= -max_skew 0.30
export ROUTE_TOOL_ARGS ?= -droute_time_limit 5400

# Readings of the tool's own messages, sourced by the layout scripts
export PNR_HOOKS       := $(abspath tools/pnr_hooks.tcl)

# Synthesis and equivalence jobs
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RUN      = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) bash $(EQUIV_SCRIPT)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
PDK_ROOT      ?= /opt/pdk
PDK_DIR       ?= $(PDK_ROOT)/ihp-sg13g2
CELL_DIR      := $(PDK_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR      := $(PDK_DIR)/libs.ref/sg13g2_sram

SRAM_MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_512x32_c2_bm_bist

PDK_LIB_SLOW  := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PDK_LIB_TYP   := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PDK_LIB_FAST  := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP  := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Sign-off reads the technology and cell LEF of the flow's IHP platform,
# whose via rules differ from the kit copy, so the layout uses the same.
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF      := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_LEF)/sg13g2_stdcell.lef
SRAM_LEFS     := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
CELL_GDS      := $(CELL_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
CELL_VERILOG  := $(CELL_DIR)/verilog/sg13g2_stdcell.v
SRAM_VERILOG  := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v)

export PDK_LIB_SLOW PDK_LIB_TYP PDK_LIB_FAST
export SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST
export TECH_LEF CELL_LEF SRAM_LEFS CELL_GDS SRAM_GDS

# ------------------------------------------------------------------------------
# Tool presence
# ------------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version
	@$(SIGNOFF) --version
