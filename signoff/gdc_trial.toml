# ============================================================================
# gdc_trial.toml  Sign-off configuration of the trial ECO on spare cells
# ============================================================================

include = ["signoff/gdc.limits.toml", "signoff/gdc_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The change keeps the function, so the netlist is proved against the
# synthesis of the same RTL
[files]
synth = "build/flow/synth/gdc.v"
def   = "build/flow/def/trial/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/gdc/trial/6_final.gds"

# ----------------------------------------------------------------------------
# Release 3.0 layout as the start
# ----------------------------------------------------------------------------

# The released routed layout, after its last timing repair. The trial only
# reconnects pins of cells that are already placed and reroutes the wires of
# those nets. Its sign-off runs only the frozen and equivalence checks, at
# the 133 MHz grade's limits
[frozen]
start  = "build/flow/def/eco/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the trial ECO cuts a spare buffer into one net of the release 3.0 layout by a metal-only change"

# ----------------------------------------------------------------------------
# Targets of the trial
# ----------------------------------------------------------------------------

# Metal only, so no cell is added, removed, resized or moved. The cut net,
# the buffer's new output net and the tie net that the buffer's input leaves
# are rerouted
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3
