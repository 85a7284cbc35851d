# ============================================================================
# gdc_160.toml  Sign-off configuration of the 160 MHz speed grade
# ============================================================================

include = ["signoff/gdc_160.limits.toml", "signoff/gdc_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# Both speed grades judge the same built files, release 3.0's routed layout
# with the change of the reset handshake and the macro BIST clocks: one
# layout serves both
[files]
synth = "build/flow/synth/gdc.v"
def   = "build/flow/def/fix/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/gdc/fix/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional and BIST modes take the grade's core clock period through
# GDC_CLK_PERIOD. Shift runs every clock at 50 ns in both grades
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GDC_CLK_PERIOD = "6.250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { GDC_CLK_PERIOD = "6.250" }

# ----------------------------------------------------------------------------
# Power at the grade's clock
# ----------------------------------------------------------------------------

# Each macro's clock gate opens only for an access, so weighing the Liberty's
# clock energies by the enables' duties undercounts the macros. The power
# runs count each clock edge at its enable state, and the difference per
# instance of each size is added here (workload at 6.250 ns, typical corner).
# The bench runs at the 133 MHz grade's clock unless its run is given the
# grade's period
[power]
workload = "test=workload +period_ns=6.250"
macro_mw.RM_IHPSG13_1P_256x16_c2_bm_bist = 0.8242
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 1.7062

# ----------------------------------------------------------------------------
# Release 2.0 as the start
# ----------------------------------------------------------------------------

# The layout keeps release 2.0's outline and its pins with their order, the
# chip's abstract, as release 2.0, rebuilt from its commit and checked
# against its checksum, has them
[frozen]
start  = "build/release-2.0/build/flow/def/6_final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the layout keeps release 2.0's outline and abstract for the chip's floorplan"
