# ==============================================================================
# cocoon_rts40.toml : sign-off configuration of the five-engine part
# ==============================================================================

include = ["signoff/cocoon_rts40.limits.toml", "signoff/cocoon_rts.common.toml"]
design  = "designs/cocoon_rts40.json"

[files]
synth = "build/cocoon_rts40/synth/cocoon_rts.v"
def   = "build/cocoon_rts40/final/cocoon_rts.def"
gds   = "build/cocoon_rts40/final/cocoon_rts.gds"

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------
# The 52% rule on the part's own first synthesis: a 1,740 x 1,629.18 um core
# inside the pad ring, bond pads and seal ring, 2,480 x 2,370 um
[[goal]]
figure = "die_area_um2"
max    = 5877600.0
