# ============================================================================
# gdc.toml  Sign-off configuration of release 1.0 and the frozen design
# ============================================================================

include = ["signoff/gdc.limits.toml", "signoff/gdc_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/gdc.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/gdc/base/6_final.gds"

