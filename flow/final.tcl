# ==============================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes detail_route

# ------------------------------------------------------------------------------
# Bond pads
# ------------------------------------------------------------------------------
# A bond pad sits in front of every pad and carries the port's pin, so each
# port and each supply gets its terminal on a pad. They abut the pads' own
# pins and need no routing, so they come after the router.
set block [ord::get_db_block]
if {[[ord::get_db] findMaster $bond_pad] eq "NULL"} {
  read_lef $::env(BOND_LEF)
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset u_pad_*
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    incr placed_pins
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "final: $placed_pins of [llength [$block getBTerms]] terminals have a pin"
}
puts "final: $placed_pins terminals on bond pads"

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
check_placement -verbose
write_db $final_dir/$::env(TOP).odb
write_def $final_dir/$::env(TOP).def
write_verilog $final_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $final_dir/$::env(TOP)_power.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The port nets have no wires of their own, which the extraction of some
# tools counts as opens. Their options for it come from the environment.
set extract_options [expr {[info exists ::env(PNR_EXTRACT_OPTIONS)] ? $::env(PNR_EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
write_spef $final_dir/$::env(TOP).spef
read_spef $final_dir/$::env(TOP).spef

set report $final_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency >> $report
report_design_area >> $report

report_scenes final
puts "final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
