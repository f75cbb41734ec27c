# ==============================================================================
# topmetal2_wide.drc : TopMetal2 space beside wide lines
# ==============================================================================
# The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
# than 5.0 um where the two run side by side for more than 50.0 um. The kit's
# deck measures it as a separation between the layer and its wide part, which
# marks no gap between two wide lines, so it is measured here as a space of
# the layer.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

top_metal2 = input(134, 0)

# Parts wider than 5.0 um
wide = top_metal2.sized(-2.5.um).sized(2.5.um)

# Long runs closer than 5.0 um, kept where one side lies along a wide part.
# A narrow line that only ends on a wide one touches it at a point, so its
# side is not inside the slightly grown wide part.
close_runs = top_metal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
wide_sides = close_runs.edges.inside(wide.sized(0.001.um))
close_runs.polygons.interacting(wide_sides).output("TM2.bR",
  "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
