# ==============================================================================
# picture.tcl : rerouted nets over their part of the layout
# ==============================================================================
# Run in OpenROAD with its window offscreen. PICTURE_DEF names the layout,
# PICTURE_NETS the nets to highlight, PICTURE_AREA the part drawn in um
# (x0 y0 x1 y1), PICTURE_PNG the image and PICTURE_WIDTH its width.

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BOND_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set draw {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach net $::env(PICTURE_NETS) {
    select -type Net -name $net -highlight 0
  }
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $draw false
