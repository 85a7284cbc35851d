# ============================================================================
# tools.mk  Synthesis and layout programs for the root Makefile
# ============================================================================

SYNTH_EXE  := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUTPUT_FOLDER)
define synthesize
	GDC_SYNTH_OUT=$(1) \
	GDC_SYNTH_TOP=$(DESIGN) \
	GDC_SYNTH_RTL="$(RTL)" \
	GDC_SYNTH_SDC=$(FLOW_SDC) \
	GDC_CLK_PERIOD=$(SYNTH_CLK_PERIOD) \
	GDC_SYNTH_MACROS="$(SRAMS)" \
	GDC_SYNTH_PLATFORM=$(PLATFORM_DIR) \
	GDC_SYNTH_SRAM=$(SRAM_DIR) \
	GDC_SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ORFS flow, with the router standing in for OpenROAD
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS)

# A layout script of our own: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Antenna cures of the ECO's detailed route by metal bridges only, so that
# the router adds no cell to release 1.0's base layers
ECO_ROUTE_ARGS := -bridge_antennas
