# ==============================================================================
# views.tcl : hand-off views of the routed chip
# ==============================================================================
# Run once for each view (VIEW) and its corner or mode (VIEW_OF). Each Liberty
# view is written in a session with its own corner alone, so that no view
# mixes the clock latencies of two corners, and each mode's constraints in a
# session of their own.

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

set corner [expr {$view eq "lib" ? $::env(VIEW_OF) : "slow"}]
set corner_suffix [dict get {slow SLOW typ TYP fast FAST} $corner]
foreach variable {STD_LIB IO_LIB} {
  read_liberty $::env(${variable}_$corner_suffix)
}
foreach lib $::env(SRAM_LIBS_$corner_suffix) {
  read_liberty $lib
}
read_db $build_dir/final/$::env(TOP).odb
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------------------
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(TOP).lef
  write_verilog $views_dir/$::env(TOP).v
  write_verilog -include_pwr_gnd $views_dir/$::env(TOP)_power.v
  file copy -force $build_dir/final/$::env(TOP).spef $views_dir/$::env(TOP).spef
  puts "views: abstract, netlist and parasitics in $views_dir"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Each mode's constraints as the timer reads them behind the tree
if {$view eq "sdc"} {
  set mode $::env(VIEW_OF)
  set sdc [lsearch -inline -glob $::env(MODE_SDC_FILES) *_$mode.sdc]
  if {$sdc eq ""} {
    error "views: no constraints for mode $mode"
  }
  read_sdc $sdc
  write_sdc -map_hpins $views_dir/$::env(TOP)_$mode.sdc
  puts "views: constraints of mode $mode"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
if {$view eq "lib"} {
  read_constraints
  read_spef $build_dir/final/$::env(TOP).spef
  write_timing_model -library_name $::env(TOP)_$corner $views_dir/$::env(TOP)_$corner.lib
  puts "views: timing model at the $corner corner"
}
