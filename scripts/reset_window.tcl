# ==============================================================================
# reset_window.tcl : rst_n release window at the core reset synchronizer
# ==============================================================================

# Board window of the rst_n release after the CORE_CLK edge at the pins, in ns
set release_min 5.0
set release_max 9.0

set sync_pins {u_core.u_reset_sync_core.stage_meta*/RESET_B u_core.u_reset_sync_core.stage_sync*/RESET_B}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Cell outputs along the given pins that the SPEF leaves without parasitics.
# Port nets carry no metal of their own and are left out.
proc unannotated {pins} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set listed {}
  foreach line [split $text \n] {
    dict set listed [string trim $line] 1
  }
  set missing {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && [dict exists $listed $name]} {
      lappend missing $name
    }
  }
  return $missing
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# One row per synchronizer flop and check. Recovery must be met against the
# edge after the launch and removal against the launching edge itself, or
# the figures would not answer which edge takes the release.
proc check_rows {check delay edge_time} {
  set ends [find_timing_paths -path_delay $delay -to [get_pins $::sync_pins] \
    -group_path_count 10 -endpoint_path_count 1]
  if {[llength $ends] != 2} {
    error "[llength $ends] $check paths to the core synchronizer, not 2"
  }

  set rows {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[$end check_role] ne $check || [$end is_path_delay]} {
      error "the path to $endpoint is a [$end check_role] check[expr {[$end is_path_delay] ? " under a path delay" : ""}], not $check"
    }
    if {[get_full_name [get_property $end startpoint]] ne "rst_n"} {
      error "the $check path to $endpoint starts at [get_full_name [get_property $end startpoint]]"
    }
    foreach clock [list [$end startpoint_clock] [$end target_clk]] {
      if {$clock eq "NULL" || [get_name $clock] ne "CORE_CLK"} {
        error "the $check path to $endpoint is not timed from and to CORE_CLK"
      }
    }
    if {abs([$end target_clk_time] * 1e9 - $edge_time) > 0.001} {
      error "the $check check at $endpoint is against the edge at [ns [$end target_clk_time]] ns, not $edge_time ns"
    }

    set pins {}
    foreach point [$end points] {
      lappend pins [$point pin]
    }
    lappend pins {*}[[$end target_clk_path] pins]
    set missing [unannotated $pins]
    if {[llength $missing]} {
      error "[llength $missing] drivers on the $check path to $endpoint have no parasitics, first [lindex $missing 0]"
    }

    regsub {\$.*} [lindex [split [file dirname $endpoint] .] end] {} flop
    lappend rows [list $flop $check [ns [$end data_arrival_time]] [ns [$end target_clk_time]] \
      [ns [$end target_clk_delay]] [ns [$end margin]] [ns [$end data_required_time]] [ns [$end slack]] $endpoint]
  }
  return [lsort -index 0 $rows]
}

proc main {} {
  set part   [need_env RESET_PART]
  set corner [need_env RESET_CORNER]
  if {$corner ni {slow fast}} {
    error "RESET_CORNER must be slow or fast, not '$corner'"
  }
  set upper [string toupper $corner]

  # ----------------------------------------------------------------------------
  # Layout and one corner
  # ----------------------------------------------------------------------------
  foreach name [list STD_LIB_$upper IO_LIB_$upper SRAM_LIBS_$upper] {
    foreach lib [need_env $name] {
      read_liberty [need_file $lib]
    }
  }
  foreach name {TECH_LEF STD_LEF IO_LEF BOND_LEF SRAM_LEFS} {
    foreach lef [need_env $name] {
      read_lef [need_file $lef]
    }
  }
  set def [need_file [need_env RESET_DEF]]
  read_def $def

  set ::clock_tree_built 1
  set sdc_files [need_env RESET_SDC]
  foreach sdc $sdc_files {
    read_sdc [need_file $sdc]
  }
  set spef [need_file [need_env RESET_SPEF]]
  read_spef $spef

  # ----------------------------------------------------------------------------
  # Reset pin against CORE_CLK
  # ----------------------------------------------------------------------------
  # The released constraints bound rst_n by a maximum delay from the pin and
  # cut its hold check. Both exceptions name the pin alone, so they can only
  # be removed whole: the lane and ring synchronizers are then timed against
  # CORE_CLK too, and are not reported.
  unset_path_exceptions -from [get_ports rst_n]
  set_input_delay -clock CORE_CLK -max $::release_max [get_ports rst_n]
  set_input_delay -clock CORE_CLK -min $::release_min [get_ports rst_n]
  set ::sta_recovery_removal_checks_enabled 1

  set period [expr {[get_property [get_clocks CORE_CLK] period] * 1.0}]
  set rows [concat [check_rows recovery max $period] [check_rows removal min 0.0]]

  # ----------------------------------------------------------------------------
  # Report
  # ----------------------------------------------------------------------------
  set report [open [need_env RESET_REPORT] w]
  puts $report "rst_n release at the core reset synchronizer, $part, $corner corner"
  puts $report ""
  puts $report "Layout:      $def"
  puts $report "Parasitics:  $spef"
  puts $report "Constraints: [join $sdc_files], rst_n exceptions removed"
  puts $report [format "Window:      rst_n released %.1f ns to %.1f ns after the CORE_CLK edge at the pins" $::release_min $::release_max]
  puts $report [format "Period:      %.4f ns" $period]
  puts $report ""
  puts $report "Recovery is checked against the next edge and removal against the launching"
  puts $report "edge. Arrival and insertion are at the flop pins, with the constraints' derates."
  puts $report ""
  set line [string repeat - 86]
  puts $report $line
  puts $report [format "%-12s %-9s %9s %9s %10s %9s %10s %9s" Flop Check Arrival Edge Insertion "Lib. time" Required Slack]
  puts $report $line

  set worst {}
  set figures {}
  set taken 1
  foreach row $rows {
    lassign $row flop check arrival edge insertion margin required slack endpoint
    puts $report [format "%-12s %-9s %9s %9s %10s %9s %10s %9s" $flop $check $arrival $edge $insertion $margin $required $slack]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $endpoint]
    }
    dict set figures $flop $check [list $slack $arrival $edge $insertion]
    if {$slack < 0} {
      set taken 0
    }
  }
  puts $report $line

  set verdict [expr {$taken ? "taken on the next edge" : "MISSED: not taken on the next edge"}]
  puts $report ""
  puts $report "Release $verdict at the $corner corner."
  foreach {check delay} {recovery max removal min} {
    set endpoint [get_pins [lindex [dict get $worst $check] 1]]
    with_output_to_variable text {
      report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -digits 3
    }
    puts $report ""
    puts $report "Worst $check path"
    puts $report [string trimright $text]
  }
  close $report

  dict for {flop checks} $figures {
    lassign [dict get $checks recovery] recovery arrival_max edge_max insertion_max
    lassign [dict get $checks removal] removal arrival_min edge_min insertion_min
    puts [format "reset_window: %s %s recovery %s removal %s ns at %s (arrival %s, edge %s, insertion %s; arrival %s, edge %s, insertion %s)" \
      $part $corner $recovery $removal $flop $arrival_max $edge_max $insertion_max $arrival_min $edge_min $insertion_min]
  }
  puts "reset_window: $part $corner release $verdict"
  puts "DONE reset_window $part $corner: [need_env RESET_REPORT]"
}

if {[catch {main} message]} {
  puts "FAIL reset_window: $message"
  exit 1
}
exit 0
