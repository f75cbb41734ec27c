# ==============================================================================
# global_place.tcl : global placement, scan stitching and design repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source [file join [file dirname [info script]] regions.tcl]

# The nets from the top ports to the pads stay as they are.
set_dont_touch [get_nets -of_objects [get_ports *]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_options [list -density $place_density -random_seed $place_seed -skip_io]
if {$timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options

set stitch_script [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $stitch_script]} {
  source $stitch_script

  # The chains are new connections that the timer has not seen under the
  # mode's case analysis, so the constraints are read again.
  read_constraints
  global_placement {*}$place_options -incremental
} else {
  puts "global_place: no scan_stitch.tcl, chains stay unstitched"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

save_stage global_place
write_verilog $build_dir/global_place/$::env(TOP).v
report_stage global_place
