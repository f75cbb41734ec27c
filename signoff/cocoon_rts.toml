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
# The kit's recommended rule TM2.bR, which sign-off's run of the kit's deck
# leaves out
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
