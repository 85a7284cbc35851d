# ============================================================================
# config.mk  Layout settings of gdc by stage
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gdc
export DESIGN_NICKNAME = gdc
export PLATFORM        = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Timing is read at both corners in every step, so repairs see hold at the
# fast corner and setup at the slow one
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The layout is closed at the 160 MHz grade's core clock and signed off at
# both grades. Synthesis and placement run at the 133 MHz grade's period and
# build release 2.0's netlist and placement again. Mapped and placed at
# 6.250 ns, the layout took 14,600 um2 more, over the 56% ceiling, while
# release 2.0's layout missed 6.250 ns at only 36 endpoints. The tree and
# every repair after it read the constraints at the grade's period
export GDC_CLK_PERIOD ?= 6.250
export SYNTH_CLK_PERIOD = 7.518
PLACE_CLK_PERIOD        = 7.518

# The netlist comes from the synthesis step of the root Makefile
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/flow/synth/gdc.v
export SDC_FILE             = $(ROOT_DIR)/constraints/func.sdc

# The flow forgets SDC_FILE after synthesis, and later steps read the
# constraints again under this name
export GDC_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is a rectangle 1.5 times as wide as it is high, at 56%
# utilization. PLACED_AREA is the one figure to set: cells and macros of the
# routed layout, fillers excluded, in um2. The height in rows follows from it,
# rounded up. The figure is that of the first whole sign-off run (cell area
# 975,935 plus macro area 706,370) and is fixed with the RTL
UTILIZATION = 56
PLACED_AREA = 1682305
ROW_HEIGHT  = 3.78
SITE_WIDTH  = 0.48
ASPECT      = 1.5
MARGIN_X    = 9.60
MARGIN_Y    = 11.34

microns = $(if $(1),$(shell awk 'BEGIN { printf "%.2f", $(1) }'))

CORE_ROWS   := $(shell awk 'BEGIN { rows = sqrt($(PLACED_AREA) * 100 / $(UTILIZATION) / $(ASPECT)) / $(ROW_HEIGHT); \
                 print (rows == int(rows)) ? rows : int(rows) + 1 }')
CORE_HEIGHT := $(call microns,$(CORE_ROWS) * $(ROW_HEIGHT))
CORE_WIDTH  := $(call microns,int($(ASPECT) * $(CORE_HEIGHT) / $(SITE_WIDTH) + 0.5) * $(SITE_WIDTH))

export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) $(call microns,$(MARGIN_X) + $(CORE_WIDTH)) $(call microns,$(MARGIN_Y) + $(CORE_HEIGHT))
export DIE_AREA  = 0 0 $(call microns,2 * $(MARGIN_X) + $(CORE_WIDTH)) $(call microns,2 * $(MARGIN_Y) + $(CORE_HEIGHT))

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Every macro is placed by floorplan.tcl. The macro placer then only adds
# soft blockages of this halo round them, which would empty the channels
export MACRO_PLACE_HALO = 0 0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/ties.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2

export PLACE_DENSITY = 0.60
export OR_SEED       = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so clusters stay
# within it and the root wires get buffers along the way
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# The SRAM inputs need about 0.3 to 0.6 ns of hold at the fast corner, and
# the routed layout reads up to 0.09 ns less hold there than the global route
export HOLD_SLACK_MARGIN = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/recover.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# Decap cells break the kit's Metal1 spacing rule (M1.b), so only fillers
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
