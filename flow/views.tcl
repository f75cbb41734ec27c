# ==============================================================================
# views.tcl : hand-off views of the routed chip
# ==============================================================================
# Run once for each view (VIEW) and its corner or mode (VIEW_OF). A Liberty
# view is written in a session that holds its own corner's libraries and
# parasitics alone, so that no view mixes the clock latencies of two corners.

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# File names carry the part's name, so that the views of two parts cannot be
# mistaken for each other. The chip top keeps its own name inside them.
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $::env(TOP)}]

# A corner goes by its sign-off name (slow_1p08V_125C), and its first word
# picks the kit's views.
set corner [expr {$view eq "lib" ? $::env(VIEW_OF) : "slow"}]
set corner_suffix [string toupper [lindex [split $corner _] 0]]
foreach variable {STD_LIB IO_LIB} {
  read_liberty $::env(${variable}_$corner_suffix)
}
foreach lib $::env(SRAM_LIBS_$corner_suffix) {
  read_liberty $lib
}
read_db $build_dir/final/$::env(TOP).odb
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$view_name.lef
  write_verilog $views_dir/$view_name.v
  write_verilog -include_pwr_gnd $views_dir/${view_name}_power.v
  puts "views: abstract and netlists in $views_dir"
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
  write_sdc -map_hpins $views_dir/${view_name}_$mode.sdc
  puts "views: constraints of mode $mode"
}

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------
# The parasitics are sign-off's extraction of this corner, copied unchanged,
# and the timing model is written from that copy in the functional mode.
if {$view eq "lib"} {
  set spef $::env(VIEW_PARASITICS)/$corner.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "views: no sign-off parasitics of the $corner corner in $spef"
  }
  set spef_view $views_dir/${view_name}_$corner.spef
  file copy -force $spef $spef_view

  read_constraints
  read_spef $spef_view
  write_timing_model -library_name ${view_name}_$corner $views_dir/${view_name}_$corner.lib
  puts "views: parasitics and timing model at $corner"
}
