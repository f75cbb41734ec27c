# ==============================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes eco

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
# A signal port's pin moves from the bond pad, which is TopMetal2, to the
# pad's own pin on the top signal layer, so that no signal net has a shape
# above the signal layers. The supplies keep theirs on the bond pads.
set signal_layer [[ord::get_db_tech] findLayer $max_signal_layer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pad_box ""
  foreach iterm [$net getITerms] {
    if {[string match u_pad_* [[$iterm getInst] getName]]} {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq $max_signal_layer} {
          set pad_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  if {$pad_box eq ""} {
    error "final: no $max_signal_layer pin on the pad of [$bterm getName]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $signal_layer {*}$pad_box
  $bpin setPlacementStatus FIRM
}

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
