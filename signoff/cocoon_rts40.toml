# ==============================================================================
# cocoon_rts40.toml : sign-off configuration of the five-engine part
# ==============================================================================

include = ["signoff/cocoon_rts40.limits.toml", "signoff/cocoon_rts.common.toml"]
design  = "designs/cocoon_rts40.json"

[files]
synth = "build/cocoon_rts40/synth/cocoon_rts.v"
def   = "build/cocoon_rts40/final/cocoon_rts.def"
gds   = "build/cocoon_rts40/final/cocoon_rts.gds"
