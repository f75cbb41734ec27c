# ==============================================================================
# cocoon_rts.toml : sign-off configuration of the chip, release 1.0 layout
# ==============================================================================

include = ["signoff/cocoon_rts.limits.toml", "signoff/cocoon_rts.common.toml", "signoff/cocoon_rts.modes.toml"]
design  = "design.json"

[files]
synth = "build/synth/cocoon_rts.v"
def   = "build/final/cocoon_rts.def"
gds   = "build/final/cocoon_rts.gds"
