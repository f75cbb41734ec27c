# ==============================================================================
# detail_route.tcl : detailed routing and filler cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(STD_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $build_dir/global_route/global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file mkdir $build_dir/detail_route
detailed_route \
  -output_drc $build_dir/detail_route/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration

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

save_stage detail_route
report_stage detail_route
