# ==============================================================================
# picture.tcl : rerouted nets over their part of the layout
# ==============================================================================
# Run in OpenROAD with its window offscreen. PICTURE_DEF names the layout,
# PICTURE_NETS the nets to highlight, PICTURE_AREA the part drawn in um
# (x0 y0 x1 y1), PICTURE_PNG the image and PICTURE_WIDTH its width.

foreach lef [concat $::env(TECH_LEF) $::env(STD_LEF) $::env(IO_LEF) $::env(BOND_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros and the highlighted nets are drawn.
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names Instances/Physical/* Instances/StdCells/*}
set draw {
  foreach control $::hidden {
    gui::set_display_controls $control visible false
  }
  foreach net $::env(PICTURE_NETS) {
    select -type Net -name $net -highlight 0
  }
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $draw false
