# ==============================================================================
# cocoon_rts40-eco.toml : sign-off configuration of release 2.3
# ==============================================================================

include = ["signoff/cocoon_rts40.limits.toml", "signoff/cocoon_rts.common.toml", "signoff/cocoon_rts.modes.toml"]
design  = "designs/cocoon_rts40-eco.json"

# The equivalence check against release 2.2's synthesis must fail, which
# make shows with -D synth=build/cocoon_rts40/synth/cocoon_rts.v.
[vars]
synth = "build/cocoon_rts40-eco/synth/cocoon_rts.v"

[files]
synth = "$synth"
def   = "build/cocoon_rts40-eco/final/cocoon_rts.def"
gds   = "build/cocoon_rts40-eco/final/cocoon_rts.gds"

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
# Frozen release database
# ------------------------------------------------------------------------------
# The change starts from the routed and filled database of the five-engine
# part, release 2.2's with the TopMetal2 sides of the core ring 5 um apart.
# It wires spare cells with Metal1 to Metal5 alone, so every cell, its place,
# the fill cells, the pins, the outline and the top metals of the supply grid
# stay.
[frozen]
start  = "build/cocoon_rts40/final/cocoon_rts.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_c01_sdfrbpq_0"]
reason = "metal-only change of release 2.3 on the spare cells of release 2.2; the spare flop that holds the range-write flag joins an ungated leaf of the core clock tree, its only new sink"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------
# A metal-only change adds, removes, resizes and moves no cell.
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

# Workload power less the pads', as for release 2.2
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 35.9
