# ==============================================================================
# common.tcl : kit views, stage databases and reports
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A part's own settings, where it has any, follow the shared ones in order.
if {[info exists ::env(PART_SETTINGS)]} {
  foreach part_settings $::env(PART_SETTINGS) {
    source $part_settings
  }
}

set build_dir $::env(BUILD)

proc read_timing_views {} {
  read_liberty $::env(STD_LIB_SLOW)
  read_liberty $::env(IO_LIB_SLOW)
  foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(KIT_SETUP_RC)
}

# open_stage: the database of an earlier stage, with timing views
proc open_stage {stage} {
  read_timing_views
  read_db $::build_dir/$stage/$stage.odb
  read_constraints
}

# save_stage: database and DEF
proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$stage.odb
  write_def $::build_dir/$stage/$stage.def
}

# report_stage: timing after placement, overall and for each clock
proc report_stage {stage} {
  set report $::build_dir/$stage/timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -digits 3 >> $report
  report_design_area >> $report
  puts "$stage: worst setup slack [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"

  # A latch that borrows shows a slack of 0 at its D pin, so the figure for
  # each clock is taken at flops and ports, and the borrowing is reported
  # apart.
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  set latches [get_cells -quiet -filter "ref_name =~ sg13g2_dlh*" *]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack -to $ends]
    if {[llength $path]} {
      puts [format "%s: %-8s worst setup slack %.3f ns" $stage $name [get_property [lindex $path 0] slack]]
    }
  }
  if {[llength $latches]} {
    set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
      -to [get_pins -of_objects $latches -filter "direction == input"]]
    puts [format "%s: %d latches, worst setup slack %.3f ns at their inputs" $stage [llength $latches] \
      [get_property [lindex $path 0] slack]]
  }
}
