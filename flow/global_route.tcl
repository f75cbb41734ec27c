# ==============================================================================
# global_route.tcl : global routing, repair on routes and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes repair

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Metal2 carries most pin access, so it keeps the most room in hand. The
# route must end without overflow, or the stage stops here.
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Each port meets its pad, or the bond pad in front of it, where their pins
# touch, so the port nets are left out of routing.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setSpecial
  }
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$reset_route_rules} {
  source [file join [file dirname [info script]] reset_routes.tcl]
}
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routes
# ------------------------------------------------------------------------------
# Slew and load keep a margin here for what detailed routing adds.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $repair_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
join_regions
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
join_regions
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
puts "global_route: [check_antennas] antenna violations left for the detailed route"

estimate_parasitics -global_routing
save_stage global_route
report_stage global_route
report_scenes global_route
