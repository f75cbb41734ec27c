# ==============================================================================
# speed_trial.tcl : failing endpoint classes and repair area of a grade
# ==============================================================================
# Usage, one corner and step a session, in the router:
#   TRIAL_DIR (a sign-off run's output folder), TRIAL_CORNER=slow|fast,
#   TRIAL_STEP=classes|repair, [TRIAL_SDC], [TRIAL_REPORT], and for the repair
#   TRIAL_DB, the flow's database of the same layout, and
#   [TRIAL_PARASITICS=placement|extracted].
# Liberty and LEF files come from the variables that flow/kit.mk exports.

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# Transmit window after the TXCLK edge at the pins, in ns: the grade's output
# delays of -0.8 and 5.1 ns with hold and setup uncertainties of 0.05 and 0.3 ns
# in a 10.0 ns cycle
set window_open     0.85
set window_close    4.60
set transmit_ports  {tx_data[0] tx_data[1] tx_data[2] tx_frame}

# Slack below which a passing endpoint is a near miss, in ns. The fast figure
# is the hold margin of the flow's repairs.
set near_limits     {slow 0.3 fast 0.1}

set repair_margin   0.05

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

set report_lines {}
proc say {{line ""}} {
  puts $line
  lappend ::report_lines $line
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Sign-off mends a memory's Liberty where the timer would reject a limit in
# it, and keeps the copy under liberty/ by the original path.
proc signoff_view {lib} {
  set copy [file join $::env(TRIAL_DIR) liberty [string trimleft $lib /]]
  if {[file readable $copy]} {
    return $copy
  }
  return $lib
}

proc read_views {corner} {
  set upper [string toupper $corner]
  foreach name [list STD_LIB_$upper IO_LIB_$upper SRAM_LIBS_$upper] {
    if {[env_or $name ""] eq ""} {
      error "no Liberty files for corner $corner: $name is not set"
    }
    foreach lib $::env($name) {
      read_liberty [need_file [signoff_view $lib]]
    }
  }
}

# The router cannot read sign-off's database, whose schema is older than its
# own, so the layout comes from sign-off's DEF with the kit's LEF.
proc read_layout {} {
  foreach name {TECH_LEF STD_LEF IO_LEF BOND_LEF SRAM_LEFS} {
    if {[env_or $name ""] eq ""} {
      error "no LEF files: $name is not set"
    }
    foreach lef $::env($name) {
      read_lef [need_file $lef]
    }
  }
  read_def [need_file [file join $::env(TRIAL_DIR) layout final.def]]
}

proc read_grade_constraints {} {
  set ::clock_tree_built 1
  foreach sdc [env_or TRIAL_SDC constraints/cocoon_rts40-100_func.sdc] {
    read_sdc [need_file $sdc]
  }

  # Sign-off's analysis
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# The flat instance names hold dots, so where the timer lets it, the SPEF's
# names are read with the divider that the file declares.
proc read_spef_names {spef} {
  if {[info commands sta::set_path_divider] eq ""} {
    read_spef $spef
    return
  }
  set divider /
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc trial_spef {corner} {
  set found [glob -nocomplain [file join $::env(TRIAL_DIR) parasitics ${corner}_*.spef]]
  if {[llength $found] != 1} {
    error "expected one $corner SPEF in $::env(TRIAL_DIR)/parasitics, found [llength $found]"
  }
  return [lindex $found 0]
}

# Drivers that the SPEF leaves without parasitics. The pads' port pins carry
# none by design and are never asked about.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+} $text]} {
    error "cannot read report_parasitic_annotation"
  }
  set ::unannotated {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set ::unannotated $name 1
    }
  }
  return [dict size $::unannotated]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# A unit is the hierarchy above a cell, or the port itself. A class merges the
# copies of a generate loop and the bits of a port bus.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set instance [get_full_name [$pin instance]]
  set dot [string last . $instance]
  if {$dot < 0} {
    return (top)
  }
  return [string range $instance 0 [expr {$dot - 1}]]
}

proc class_of {unit} {
  regsub -all {\[\d+\]} $unit {[*]}
}

# The path points begin at the register output. Its clock pin is the pin
# ahead of it on the whole path, and the launching edge there is the latest
# one before the output's arrival.
proc launch_delay {end first side} {
  set pin [get_property $first pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    return 0.0
  }
  set pins [[$end path] pins]
  set at [lsearch -exact [lmap each $pins { get_full_name $each }] [get_full_name $pin]]
  set clock_pin [lindex $pins [expr {$at + 1}]]
  if {$at < 0 || $clock_pin eq "" || [get_property $clock_pin is_port]
      || [get_full_name [$clock_pin instance]] ne [get_full_name [$pin instance]]} {
    error "no launching clock pin ahead of [get_full_name $pin]"
  }
  set arrival [get_property $first arrival]
  set edge ""
  foreach transition {rise fall} {
    set time [get_property $clock_pin arrival_${side}_$transition]
    if {[string is double -strict $time] && $time <= $arrival && ($edge eq "" || $time > $edge)} {
      set edge $time
    }
  }
  if {$edge eq ""} {
    error "no clock arrival at [get_full_name $clock_pin] ahead of [get_full_name $pin]"
  }
  return [expr {$arrival - $edge}]
}

# Depth counts the cells that the data pass after the launch. A step between
# two pins of one instance is a cell arc and any other step a wire, and the
# launch from the clock pin counts as cell delay.
proc path_shape {end side} {
  set points [get_property $end points]
  set previous [lindex $points 0]
  set cell [launch_delay $end $previous $side]
  set wire 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set from [get_property $previous pin]
    set to   [get_property $point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set on_port [expr {[get_property $from is_port] || [get_property $to is_port]}]
    if {!$on_port && [get_full_name [$from instance]] eq [get_full_name [$to instance]]} {
      set cell [expr {$cell + $delay}]
      incr depth
    } else {
      set wire [expr {$wire + $delay}]
      if {!$on_port && [dict exists $::unannotated [get_full_name $from]]} {
        error "the SPEF has no parasitics at [get_full_name $from], on the path to [get_full_name [get_property $end endpoint]]"
      }
    }
    set previous $point
  }
  set total [expr {$cell + $wire}]
  return [list $depth [expr {$total > 0 ? $wire / $total : 0.0}]]
}

# One row for each endpoint under the limit, from its worst path: slack, check,
# endpoint, start unit, end unit, depth, wire share
proc endpoint_rows {side limit} {
  set rows {}
  set ::borrowing 0
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
  foreach end $ends {
    set slack [get_property $end slack]
    # A latch that borrows shows a slack of 0 at its D pin, and its path is
    # judged at the register it goes on to.
    if {[$end is_latch_check] && abs($slack) < 1e-6} {
      incr ::borrowing
      continue
    }
    lassign [path_shape $end $side] depth share
    lappend rows [list $slack [$end check_role] [get_full_name [get_property $end endpoint]] \
      [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]] $depth $share]
  }
  return $rows
}

proc range_text {values format} {
  set low  [format $format [tcl::mathfunc::min {*}$values]]
  set high [format $format [tcl::mathfunc::max {*}$values]]
  expr {$low eq $high ? $low : "$low-$high"}
}

# Rows grouped by the classes of their start and end units, worst class first
proc class_table {rows} {
  set classes {}
  foreach row $rows {
    lassign $row slack role endpoint start finish depth share
    dict lappend classes [list [class_of $start] [class_of $finish]] $row
  }
  set table {}
  dict for {key members} $classes {
    set slacks [lmap row $members { lindex $row 0 }]
    set depths [lmap row $members { lindex $row 5 }]
    set shares [lmap row $members { expr {100 * [lindex $row 6]} }]
    lappend table [list {*}$key [llength $members] [tcl::mathfunc::min {*}$slacks] \
      [range_text $depths %d] [range_text $shares %.0f]]
  }
  return [lsort -real -index 3 $table]
}

proc print_classes {title rows} {
  say $title
  set line [string repeat - 132]
  say $line
  say [format "%-44s %-56s %5s %8s %6s %7s" "Start unit" "End unit" Count Worst Depth "Wire %"]
  say $line
  foreach class [class_table $rows] {
    lassign $class start finish count worst depths shares
    say [format "%-44s %-56s %5d %8.3f %6s %7s" $start $finish $count $worst $depths $shares]
  }
  if {![llength $rows]} {
    say "(none)"
  }
  say $line
}

# ------------------------------------------------------------------------------
# Transmit window
# ------------------------------------------------------------------------------
# The data land after the TXCLK edge at the pins by the window's close less
# the setup slack, and by its open plus the hold slack. Each land time is
# checked against the path's own arrivals and reconvergence credit.
proc land_time {port side} {
  set end [find_timing_paths -path_delay $side -to [get_ports $port] -group_path_count 1]
  if {[llength $end] != 1} {
    error "no $side path to $port"
  }
  set slack [get_property $end slack]
  if {$side eq "max"} {
    set land [expr {$::window_close - $slack}]
  } else {
    set land [expr {$::window_open + $slack}]
  }
  set measured [expr {1e9 * ([$end data_arrival_time] - [$end target_clk_arrival] \
    + [$end target_clk_time] - [$end check_crpr])}]
  if {abs($measured - $land) > 0.001} {
    error [format "%s land time %.3f ns from the %s slack, %.3f ns from the path" $port $land $side $measured]
  }
  return [list $slack $land]
}

proc print_window {corner} {
  say [format "Transmit window at the pins, %s corner: data land %.2f to %.2f ns after the TXCLK edge" \
    $corner $::window_open $::window_close]
  set line [string repeat - 86]
  say $line
  say [format "%-12s %12s %11s %12s %11s  %s" Port "Setup slack" "Late land" "Hold slack" "Early land" Result]
  say $line
  set outside 0
  foreach port $::transmit_ports {
    lassign [land_time $port max] setup late
    lassign [land_time $port min] hold early
    set result inside
    if {$late > $::window_close} {
      set result [format "late by %.3f ns" [expr {$late - $::window_close}]]
    }
    if {$early < $::window_open} {
      set result [format "early by %.3f ns" [expr {$::window_open - $early}]]
    }
    if {$result ne "inside"} {
      incr outside
    }
    say [format "%-12s %12.3f %11.3f %12.3f %11.3f  %s" $port $setup $late $hold $early $result]
    lappend ::figures [format "FIGURE speed_trial_%s_%s_land_ns %.3f %.3f" $corner [string map {[ _ ] {}} $port] $early $late]
  }
  say $line
  return $outside
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
proc run_classes {corner} {
  set side  [expr {$corner eq "slow" ? "max" : "min"}]
  set near  [dict get $::near_limits $corner]
  set ::figures {}

  read_views $corner
  read_layout
  read_grade_constraints
  set spef [trial_spef $corner]
  read_spef_names $spef
  set bare [unannotated_drivers]

  set rows [endpoint_rows $side $near]
  set failing {}
  set passing {}
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      lappend failing $row
    } else {
      lappend passing $row
    }
  }

  say "Speed trial, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}] side"
  say "Layout $::env(TRIAL_DIR)/layout/final.def, parasitics [file tail $spef] ($bare drivers unannotated)"
  say "Constraints [env_or TRIAL_SDC constraints/cocoon_rts40-100_func.sdc]"
  say "Depth counts the cells after the launch. Wire % is the share of the data path delay"
  say "in wire arcs. A driver's delay into its load, and the launch from the clock pin,"
  say "count as cell delay."
  say ""
  say "Failing endpoints, worst path to each:"
  set line [string repeat - 150]
  say $line
  say [format "%-14s %8s %5s %6s  %-34s %-34s %s" Check Slack Depth "Wire %" "Start unit" "End unit" Endpoint]
  say $line
  foreach row $failing {
    lassign $row slack role endpoint start finish depth share
    say [format "%-14s %8.3f %5d %6.1f  %-34s %-34s %s" $role $slack $depth [expr {100 * $share}] $start $finish $endpoint]
  }
  if {![llength $failing]} {
    say "(none)"
  }
  say $line
  say ""
  print_classes "Classes of failing endpoints:" $failing
  say ""
  print_classes [format "Near misses, slack from 0 to %.2f ns (%d borrowing latches left out):" $near $::borrowing] $passing
  say ""
  set outside [print_window $corner]

  set classes [llength [class_table $failing]]
  set worst [expr {[llength $rows] ? [format %.3f [lindex $rows 0 0]] : "none under the limit"}]
  lappend ::figures "FIGURE speed_trial_${corner}_failing [llength $failing]" \
    "FIGURE speed_trial_${corner}_classes $classes" \
    "FIGURE speed_trial_${corner}_near_misses [llength $passing]"
  say ""
  foreach figure $::figures {
    say $figure
  }
  say [format "speed_trial %s: %d endpoints fail in %d classes, worst %s ns, %d near misses, %d transmit pins outside the window" \
    $corner [llength $failing] $classes $worst [llength $passing] $outside]
}

# ------------------------------------------------------------------------------
# Repair estimate
# ------------------------------------------------------------------------------
# Standard cells without fill and decap, and macros, as the floorplan check
# counts them
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cells [expr {$cells + $area}]
      dict set masters [$inst getName] [$master getName]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells [expr {($cells + $macros) / $core_area}] $masters]
}

# Borrowing latches, at a slack of 0, are left out of the worst slack.
proc setup_state {} {
  set failing 0
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {[$end is_latch_check] && abs($slack) < 1e-6} {
      continue
    }
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack >= 0} {
      break
    }
    incr failing
  }
  return [list $worst [total_negative_slack -max] $failing]
}

proc worst_endpoints {count} {
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_latch_check] && abs([get_property $end slack]) < 1e-6} {
      continue
    }
    lappend rows [format "  %8.3f  %-13s %s" [get_property $end slack] [$end check_role] \
      [get_full_name [get_property $end endpoint]]]
    if {[llength $rows] == $count} {
      break
    }
  }
  return $rows
}

proc run_repair {corner} {
  if {$corner ne "slow"} {
    error "the repair is estimated at the slow corner only"
  }
  set parasitics [env_or TRIAL_PARASITICS placement]
  if {$parasitics ni {placement extracted}} {
    error "TRIAL_PARASITICS must be placement or extracted, not '$parasitics'"
  }
  read_views $corner

  # The flow's database of the same layout keeps the dont_touch marks on the
  # transmit chains, clock trunk, reset trees and spare cells, which DEF loses.
  read_db [need_file [env_or TRIAL_DB ""]]
  read_grade_constraints

  # Fill cells take every free site of the routed rows, so they are removed
  # here to give the repair the room that it has before routing.
  remove_fillers
  source [need_file [env_or KIT_SETUP_RC ""]]
  estimate_parasitics -placement

  # Extracted parasitics replace the estimates on every routed net, and a net
  # that the repair changes is estimated again from placement.
  if {$parasitics eq "extracted"} {
    read_spef_names [trial_spef $corner]
  }

  # The transmit chains and the reset tree are dont_touch, and a repair that
  # goes by the worst endpoint gives up on them, so their checks are cut here.
  set_false_path -setup -to [get_ports $::transmit_ports]
  set_false_path -setup -from [get_ports rst_n]

  lassign [cell_areas] area_before use_before masters_before
  lassign [setup_state] worst_before tns_before failing_before
  set worst_rows [worst_endpoints 8]

  # Buffers of the layout stay, hold buffers among them, because this session
  # times the slow corner alone.
  repair_timing -setup -setup_margin $::repair_margin -skip_buffer_removal

  lassign [cell_areas] area_after use_after masters_after
  set added 0
  set resized {}
  dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne $master} {
      lappend resized [format "  %-44s %-20s %s" $name [dict get $masters_before $name] $master]
    }
  }
  set removed 0
  foreach name [dict keys $masters_before] {
    if {![dict exists $masters_after $name]} {
      incr removed
    }
  }

  # After resizes alone every net is as routed, so the extracted parasitics
  # are read again in place of the estimates on the resized cells' nets.
  set after_note ""
  if {$parasitics eq "extracted"} {
    if {$added || $removed} {
      set after_note "Nets that the repair changed are timed after it with estimates from placement."
    } else {
      read_spef_names [trial_spef $corner]
      set after_note "The repair only resized cells, so it is timed with the extracted parasitics read again."
    }
  }
  lassign [setup_state] worst_after tns_after failing_after

  say "Setup repair estimate, slow corner, parasitics [expr {$parasitics eq "placement" ? "estimated from placement" : "extracted by sign-off, estimated where changed"}]"
  say "Database [env_or TRIAL_DB ""], constraints [env_or TRIAL_SDC constraints/cocoon_rts40-100_func.sdc]"
  say [format "repair_timing -setup -setup_margin %.2f -skip_buffer_removal on the layout in memory, fill" $::repair_margin]
  say "cells removed, written nowhere. The layout is routed, so the figures only estimate"
  say "what a repair before routing would take. Hold is not timed again."
  say "The transmit outputs and the paths from rst_n are left out of the repair."
  if {$after_note ne ""} {
    say $after_note
  }
  say ""
  say "Worst endpoints before the repair:"
  foreach row $worst_rows {
    say $row
  }
  say ""
  set line [string repeat - 72]
  say $line
  say [format "%-28s %14s %14s %12s" "" Before After Change]
  say $line
  say [format "%-28s %14.0f %14.0f %+12.0f" "Standard cells, um2" $area_before $area_after [expr {$area_after - $area_before}]]
  say [format "%-28s %14.2f %14.2f %+12.2f" "Utilization, %" [expr {100 * $use_before}] [expr {100 * $use_after}] \
    [expr {100 * ($use_after - $use_before)}]]
  say [format "%-28s %14d %14d %+12d" "Standard cells" [dict size $masters_before] [dict size $masters_after] \
    [expr {[dict size $masters_after] - [dict size $masters_before]}]]
  say [format "%-28s %14.3f %14.3f %+12.3f" "Worst setup slack, ns" $worst_before $worst_after [expr {$worst_after - $worst_before}]]
  say [format "%-28s %14.3f %14.3f %+12.3f" "Total negative slack, ns" $tns_before $tns_after [expr {$tns_after - $tns_before}]]
  say [format "%-28s %14d %14d %+12d" "Failing endpoints" $failing_before $failing_after [expr {$failing_after - $failing_before}]]
  say $line
  say "Cells added $added, resized [llength $resized], removed $removed"
  if {[llength $resized] && [llength $resized] <= 20} {
    foreach row $resized {
      say $row
    }
  }
  say ""
  say [format "FIGURE speed_trial_repair_%s_area_um2 %.0f" $parasitics [expr {$area_after - $area_before}]]
  say [format "FIGURE speed_trial_repair_%s_cells %d %d %d" $parasitics $added [llength $resized] $removed]
  say [format "FIGURE speed_trial_repair_%s_worst_ns %.3f" $parasitics $worst_after]
  say [format "speed_trial repair, %s: %+.0f um2 (%+.2f%% of the standard cells), %d added, %d resized, worst setup slack %.3f ns" \
    $parasitics [expr {$area_after - $area_before}] [expr {100 * ($area_after / $area_before - 1)}] $added [llength $resized] $worst_after]
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
proc main {} {
  set corner [env_or TRIAL_CORNER ""]
  if {$corner ni {slow fast}} {
    error "TRIAL_CORNER must be slow or fast, not '$corner'"
  }
  if {[env_or TRIAL_DIR ""] eq ""} {
    error "TRIAL_DIR is not set"
  }
  set step [env_or TRIAL_STEP classes]
  switch -- $step {
    classes { run_classes $corner }
    repair  { run_repair $corner }
    default { error "TRIAL_STEP must be classes or repair, not '$step'" }
  }

  set report [env_or TRIAL_REPORT ""]
  if {$report ne ""} {
    set stream [open $report w]
    puts $stream [join $::report_lines \n]
    close $stream
  }
}

if {[catch {main} message]} {
  puts "FAIL speed_trial: $message"
  exit 1
}
exit 0
