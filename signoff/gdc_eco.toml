# ============================================================================
# gdc_eco.toml  Sign-off configuration of release 1.1, the ECO
# ============================================================================

include = ["signoff/gdc.limits.toml", "signoff/gdc_block.toml"]

# The fixed RTL and the testbench of release 1.1 are the frozen design's
# with the patches of eco/ applied, in a copy that make builds
design = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/source/build/flow/synth/gdc.v"
def   = "build/flow/def/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/gdc/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.0 as the start
# ----------------------------------------------------------------------------

# The layout that release 1.0 signed off, rebuilt from its commit and checked
# against its checksum. The ECO only reconnects pins and reroutes wires
[frozen]
start  = "build/release-1.0/build/flow/def/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.1 corrects the CONFIG error by a metal-only change of release 1.0"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Metal only, so no cell of release 1.0 is added, removed, resized or moved.
# The change moves one pin from its net to a tie net, and only those two
# nets are rerouted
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
max    = 2
