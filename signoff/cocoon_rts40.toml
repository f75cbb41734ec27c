# ==============================================================================
# cocoon_rts40.toml : sign-off configuration of the five-engine part
# ==============================================================================

include = ["signoff/cocoon_rts40.limits.toml", "signoff/cocoon_rts.common.toml", "signoff/cocoon_rts.modes.toml"]
design  = "designs/cocoon_rts40.json"

[files]
synth = "build/cocoon_rts40/synth/cocoon_rts.v"
def   = "build/cocoon_rts40/final/cocoon_rts.def"
gds   = "build/cocoon_rts40/final/cocoon_rts.gds"

# ------------------------------------------------------------------------------
# Own rule decks
# ------------------------------------------------------------------------------
# The kit's rule TM2.bR, which the kit's deck does not mark between two wide
# lines
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# ------------------------------------------------------------------------------
# Coefficient copies
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["*u_coef_copy*"]
reason = "each coefficient bank's copy of one profile is a latch array, eight 28-bit rows written through their own clock gates during a refill; storage like the SRAMs, not on the scan chains"

# ------------------------------------------------------------------------------
# Core power
# ------------------------------------------------------------------------------
# Workload power less the pads', 20% below release 2.0's 44.89 mW (run R20)
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 35.9
