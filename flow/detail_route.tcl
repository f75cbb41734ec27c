# ==============================================================================
# detail_route.tcl : detailed routing and filler cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes global_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file mkdir $build_dir/detail_route
set first_options {}
if {$reset_route_rules} {
  source [file join [file dirname [info script]] reset_routes.tcl]
  set first_options [route_first_options $reset_route_nets]
}
detailed_route \
  -output_drc $build_dir/detail_route/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration \
  {*}$first_options

set report [open $build_dir/detail_route/route_drc.rpt]
puts "detail_route: [regexp -all {violation type} [read $report]] router violations"
close $report

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Plain fillers only: the kit's decap cells break a Metal1 rule beside wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "detail_route: [check_antennas -report_file $build_dir/detail_route/antenna.rpt] antenna violations"

# The placement regions served placement only. The routed database drops
# them, because a placement check reading them from the DEF stops short.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

save_stage detail_route
report_stage detail_route
