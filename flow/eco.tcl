# ==============================================================================
# eco.tcl : repair of the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes detail_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer
file mkdir $build_dir/eco

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------
# The repair before routing worked from estimates, so a few long nets still
# pass the slew and load limits once the real wires are extracted.
set extract_options [expr {[info exists ::env(PNR_EXTRACT_OPTIONS)] ? $::env(PNR_EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
write_spef $build_dir/eco/routed.spef
foreach scene $scenes {
  read_spef -corner $scene $build_dir/eco/routed.spef
}
puts "eco: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

remove_fillers

# ------------------------------------------------------------------------------
# Clock trees on the routed wires
# ------------------------------------------------------------------------------
if {$eco_clock_balance} {
  source $::env(PNR_ECO_HOOK)
  balance_routed_clocks $eco_clock_skew \
    [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter $route_end_iteration] \
    [concat -ext_model_file $::env(RCX_RULES) $extract_options]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
  write_spef $build_dir/eco/balanced.spef
  foreach scene $scenes {
    read_spef -corner $scene $build_dir/eco/balanced.spef
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every mode holds scan_en and test_mode by case analysis, so their nets
# carry no transition and repair_design passes them by, while sign-off holds
# their slew to the limits too. Where the part asks for it, the cases are
# lifted for the repair and put back after it.
proc mode_cases {} {
  set cases {}
  foreach sdc $::env(MODE_SDC_FILES) {
    set mode [regsub {^.*_(\w+)\.sdc$} $sdc {\1}]
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
        lappend cases [list $mode $value $port]
      }
    }
    close $file
  }
  return $cases
}

global_route -start_incremental
if {$eco_clock_retap} {
  source [file join [file dirname [info script]] clock_retap.tcl]
}
set lifted {}
if {$eco_repair_held_nets} {
  set lifted [mode_cases]
  foreach case $lifted {
    lassign $case mode value port
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  puts "eco: [llength $lifted] case analysis settings lifted for the repair, [sta::max_slew_violation_count] slew violations"
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach case $lifted {
  lassign $case mode value port
  set_mode $mode
  set_case_analysis $value [get_ports $port]
}

# Where the part asks for it, hold is repaired again on the extracted wires,
# since the placement estimate read the fast corner's hold higher than
# sign-off does.
if {$eco_hold_margin ne ""} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
check_placement -verbose

# Wires of every net whose cells were added, resized or moved are routed anew.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed cells added, resized or moved"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and fillers
# ------------------------------------------------------------------------------
set first_options {}
if {$reset_route_rules} {
  source [file join [file dirname [info script]] reset_routes.tcl]
  set first_options [route_first_options $reset_route_nets]
}
detailed_route \
  -output_drc $build_dir/eco/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration \
  {*}$first_options

set report [open $build_dir/eco/route_drc.rpt]
puts "eco: [regexp -all {violation type} [read $report]] router violations"
close $report

filler_placement $filler_cells
global_connect
check_placement -verbose
puts "eco: [check_antennas -report_file $build_dir/eco/antenna.rpt] antenna violations"

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
write_spef $build_dir/eco/repaired.spef
foreach scene $scenes {
  read_spef -corner $scene $build_dir/eco/repaired.spef
}
puts "eco: after, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {$eco_clock_retap} {
  report_clock_spread $retap_clock
}

save_stage eco
report_stage eco
