# ==============================================================================
# picture.tcl : picture of a placed layout
# ==============================================================================
# Run in OpenROAD with its window offscreen. PICTURE_DEF names the layout,
# PICTURE_PNG the image and PICTURE_WIDTH its width in pixels.

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BOND_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window draws only inside gui::show, which closes again after the image.
set draw {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    select -type Inst -name $::env(PICTURE_MARK) -highlight 1
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $draw false
