# ==============================================================================
# scan.tcl : scan flop replacement on the floorplan
# ==============================================================================
# The swap runs before the power grid is built, because it fails on a design
# that already has one.

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set replace_script [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $replace_script]} {
  source $replace_script
} else {
  puts "scan: no scan_replace.tcl, flops stay unscanned"
}

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
puts "scan: [llength [[ord::get_db_block] getInsts]] cells, $scan_flops scan flops, $flops plain flops"

save_stage scan
