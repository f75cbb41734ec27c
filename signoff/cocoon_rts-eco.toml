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
# Frozen release database
# ------------------------------------------------------------------------------
# The ECO starts from the routed and filled database of release 1.0, which
# make rebuilds unchanged. Only wires and vias of Metal1 to Metal5 may change,
# so the cells, their places, the fill cells and the top metals stay.
[frozen]
start  = "build/final/cocoon_rts.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.1 on the routed database of release 1.0"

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
