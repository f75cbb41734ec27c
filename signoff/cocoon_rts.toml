# ==============================================================================
# cocoon_rts.toml : sign-off configuration of the four-engine chip
# ==============================================================================

include = ["signoff/cocoon_rts.limits.toml", "signoff/cocoon_rts.common.toml", "signoff/cocoon_rts.modes.toml"]
design  = "design.json"

[files]
synth = "build/synth/cocoon_rts.v"
def   = "build/final/cocoon_rts.def"
gds   = "build/final/cocoon_rts.gds"

# ------------------------------------------------------------------------------
# Own rule decks
# ------------------------------------------------------------------------------
# The kit's rule TM2.bR, which the kit's deck does not mark between two wide
# lines
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
