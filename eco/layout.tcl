# ==============================================================================
# layout.tcl : routed databases opened with every timing scene
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow cts_scenes.tcl]

# open_layout: a database outside the stage folders, opened as open_scenes
# opens a stage. That proc reads only build/<stage>/<stage>.odb, so the
# database is linked into such a folder first.
proc open_layout {odb folder} {
  set stage_dir [file join $folder open]
  file mkdir $stage_dir
  file delete $stage_dir/open.odb
  file link -symbolic $stage_dir/open.odb [file normalize $odb]
  set build_dir $::build_dir
  set ::build_dir $folder
  open_scenes open
  set ::build_dir $build_dir
}

# Parasitics of the routed wires in every scene, extracted as the flow's
# final stage extracts them
proc extract_layout {spef} {
  set options [expr {[info exists ::env(PNR_EXTRACT_OPTIONS)] ? $::env(PNR_EXTRACT_OPTIONS) : ""}]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}
