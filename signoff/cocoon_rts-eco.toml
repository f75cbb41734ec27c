# ==============================================================================
# cocoon_rts-eco.toml : sign-off configuration of the metal-only ECO
# ==============================================================================

include = ["signoff/cocoon_rts.limits.toml", "signoff/cocoon_rts.common.toml", "signoff/cocoon_rts.modes.toml"]
design  = "design.json"

[files]
synth = "build/synth/cocoon_rts.v"
def   = "build/eco_metal/final/cocoon_rts.def"
gds   = "build/eco_metal/final/cocoon_rts.gds"

# ------------------------------------------------------------------------------
# Own rule decks
# ------------------------------------------------------------------------------
# The kit's rule TM2.bR, which the kit's deck does not mark between two wide
# lines
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# ------------------------------------------------------------------------------
# Frozen release database
# ------------------------------------------------------------------------------
# The ECO starts from the routed and filled database of the four-engine part,
# release 1.0's with the TopMetal2 sides of the core ring 5 um apart. Only
# wires and vias of Metal1 to Metal5 may change, so the cells, their places,
# the fill cells and the top metals stay.
[frozen]
start  = "build/final/cocoon_rts.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.1 on the routed database that it starts from"

# ------------------------------------------------------------------------------
# Targets of the ECO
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
