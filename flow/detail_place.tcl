# ==============================================================================
# detail_place.tcl : legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The spare cells' stage, where the part has one, comes between.
if {$place_spares} {
  open_stage spares
} else {
  open_stage global_place
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

detailed_placement
optimize_mirroring
improve_placement -random_seed $place_seed
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Cells added by the repairs join the supply nets here, and a supply pin left
# open fails the stage.
global_connect
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "detail_place: [llength $open_pins] supply pins are open, such as [lrange $open_pins 0 4]"
}

estimate_parasitics -placement

save_stage detail_place
write_verilog $build_dir/detail_place/$::env(TOP).v
report_stage detail_place
