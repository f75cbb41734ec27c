# ==============================================================================
# gray_skew.tcl : delay and bit skew of the elastic buffer Gray buses
# ==============================================================================
# Usage: as clock_report.tcl. The full report goes to CHECK_REPORT, by
# default $BUILD/reports/gray_skew_<corner>.rpt, and the summary to stdout.

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
set bit_limit   8.0
set skew_limit  1.5
set lanes       {0 1 2 3}
set bus_width   4
set bus_pins    {}

# Each bus is found from its first synchronizer stage: name, capture
# instance pattern, launching register stem.
set buses {
  write  u_ebuf_read.u_sync_write_pointer.stage_meta  u_lane_rx.write_pointer_gray
  read   u_lane_rx.u_sync_read_pointer.stage_meta     u_ebuf_read.read_pointer_gray
}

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

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
# Cell outputs that drive the clock network or feed the given pins, and that
# the SPEF leaves without parasitics. Top-level ports are left out.
proc unannotated_drivers {pins} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set unannotated $name 1
    }
  }

  set missing {}
  foreach pin [concat [clock_network_drivers] [fanin_pins $pins]] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  return [lsort -unique $missing]
}

proc fanin_pins {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  return [get_fanin -to $pins -flat]
}

# The fan-in walk stops at register clock pins, which include those of clock
# gates, so the walk starts again above each of them.
proc clock_network_drivers {} {
  set frontier [all_registers -clock_pins]
  set seen {}
  set drivers {}
  while {[llength $frontier]} {
    set leaves {}
    foreach pin $frontier {
      dict set seen [get_full_name $pin] 1
      foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $net_pin direction] eq "output"} {
          lappend leaves $net_pin
        }
      }
    }
    set frontier {}
    if {[llength $leaves] == 0} {
      break
    }
    foreach pin [get_fanin -to $leaves -flat] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    foreach pin [get_fanin -to $leaves -flat -startpoints_only] {
      if {![dict exists $seen [get_full_name $pin]] && [get_property $pin is_port] == 0} {
        lappend frontier $pin
      }
    }
  }
  return $drivers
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

proc load_design {corner} {
  set upper [string toupper $corner]
  foreach name [list STD_LIB_$upper IO_LIB_$upper SRAM_LIBS_$upper] {
    if {[env_or $name ""] eq ""} {
      error "no Liberty files for corner $corner: $name is not set"
    }
    foreach lib $::env($name) {
      read_liberty [need_file $lib]
    }
  }

  set odb     [env_or CHECK_ODB ""]
  set def     [env_or CHECK_DEF ""]
  set netlist [env_or CHECK_NETLIST ""]
  set spef    [env_or CHECK_SPEF ""]
  if {$odb ne ""} {
    read_db [need_file $odb]
  } elseif {$def ne ""} {
    set lefs [env_or CHECK_LEFS ""]
    if {$lefs eq ""} {
      foreach name {TECH_LEF STD_LEF IO_LEF SRAM_LEFS} {
        lappend lefs {*}[env_or $name ""]
      }
    }
    foreach lef $lefs {
      read_lef [need_file $lef]
    }
    read_def [need_file $def]
  } elseif {$netlist ne ""} {
    if {$spef eq ""} {
      error "a netlist needs CHECK_SPEF"
    }
    read_verilog [need_file $netlist]
    link_design [env_or TOP cocoon_rts]
  } else {
    error "no layout: set CHECK_ODB, CHECK_DEF or CHECK_NETLIST"
  }

  set ::clock_tree_built 1
  foreach sdc [env_or CHECK_SDC constraints/cocoon_rts_func.sdc] {
    read_sdc [need_file $sdc]
  }

  # The limits hold with 5% on-chip variation, whatever the constraints set.
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05

  if {$spef ne ""} {
    read_spef_names [need_file $spef]
    return "from [file tail $spef]"
  }
  if {[info commands estimate_parasitics] eq ""} {
    error "no SPEF, and this tool cannot estimate parasitics"
  }
  source [need_file [env_or KIT_SETUP_RC ""]]
  estimate_parasitics -placement
  return "estimated from placement"
}

# ------------------------------------------------------------------------------
# Pins and arrivals
# ------------------------------------------------------------------------------
# A netlist read from Verilog keeps the escapes of its bracketed names.
proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# Capture registers of one bus by lane and bit.
proc bus_captures {capture_stem} {
  set captures {}
  foreach cell [get_cells -quiet *$capture_stem*] {
    if {![regexp {g_lane\[(\d+)\].*stage_meta\[(\d+)\]} [plain_name $cell] -> lane bit]} {
      error "cannot read lane and bit from [plain_name $cell]"
    }
    if {[dict exists $captures $lane $bit]} {
      error "two capture registers for lane $lane bit $bit of $capture_stem"
    }
    dict set captures $lane $bit $cell
  }
  return $captures
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc arrival {pin side transition} {
  set value [get_property $pin arrival_${side}_$transition]
  if {![string is double -strict $value]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# One bit: the capture flop, its D pin, the launching register and the
# arrivals that the report needs, late and early.
proc measure_bit {capture launch_stem bit} {
  set d_pin [cell_pin $capture D]
  set starts [get_fanin -to $d_pin -startpoints_only -flat]
  if {[llength $starts] != 1} {
    error "[get_full_name $d_pin] has [llength $starts] startpoints, not one launching register"
  }
  set launch_clock [lindex $starts 0]
  set launch [get_cells -of_objects $launch_clock]
  set launch_name [plain_name $launch]
  if {[string first "$launch_stem\[$bit\]" $launch_name] < 0} {
    error "[plain_name $d_pin] is launched by $launch_name, not by $launch_stem\[$bit\]"
  }
  set capture_clock [cell_pin $capture CLK]
  lappend ::bus_pins $d_pin $capture_clock $launch_clock

  set row [dict create capture [plain_name $capture] launch $launch_name]
  foreach side {max min} {
    set rise [arrival $d_pin $side rise]
    set fall [arrival $d_pin $side fall]
    dict set row data_${side}_high [expr {max($rise, $fall)}]
    dict set row data_${side}_low  [expr {min($rise, $fall)}]
    dict set row launch_$side  [arrival $launch_clock $side rise]
    dict set row capture_$side [arrival $capture_clock $side rise]
  }
  dict set row clock_to_d [expr {[dict get $row data_max_high] - [dict get $row launch_max]}]
  return $row
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc main {} {
  set corner [env_or CHECK_CORNER ""]
  if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not '$corner'"
  }
  set report_path [env_or CHECK_REPORT [env_or BUILD build]/reports/gray_skew_$corner.rpt]
  file mkdir [file dirname $report_path]
  set report [open $report_path w]
  set parasitics [load_design $corner]

  set lines {}
  lappend lines "Gray pointer buses of the elastic buffers, $corner corner, parasitics $parasitics"
  lappend lines ""
  lappend lines "Clock to D runs from the clock edge at the launching register to the D pin"
  lappend lines "of the first synchronizer stage (late, limit $::bit_limit ns). Arrivals count from"
  lappend lines "the launch edge at the clock port, so the launching registers' clock latency"
  lappend lines "differences count as real arrival differences, and the capture register's"
  lappend lines "clock latency is taken off. Skew is the latest less the earliest such arrival"
  lappend lines "over the bus's bits and both transitions, at one derate at a time (limit"
  lappend lines "$::skew_limit ns). Times in ns."
  lappend lines ""

  set rule [string repeat - 118]
  set summary {}
  set misses {}
  foreach {bus capture_stem launch_stem} $::buses {
    set captures [bus_captures $capture_stem]
    if {[dict size $captures] != [llength $::lanes]} {
      error "$capture_stem is found in [dict size $captures] lanes, not [llength $::lanes]"
    }
    foreach lane $::lanes {
      set rows {}
      for {set bit 0} {$bit < $::bus_width} {incr bit} {
        if {![dict exists $captures $lane $bit]} {
          error "no capture register for lane $lane $bus pointer bit $bit ($capture_stem)"
        }
        lappend rows [measure_bit [dict get $captures $lane $bit] $launch_stem $bit]
      }
      if {[dict size [dict get $captures $lane]] != $::bus_width} {
        error "lane $lane $bus pointer has [dict size [dict get $captures $lane]] bits, not $::bus_width"
      }

      set bus_name "lane$lane $bus pointer"
      lappend lines $rule
      lappend lines [format "%-20s %-3s %8s %8s %8s %8s %8s %8s  %s" \
        Bus Bit "Launch" "Clk->D" "Arr max" "Arr min" "Capture" "Offset" "Launching register"]
      lappend lines $rule

      set late_high {}
      set late_low {}
      set early_high {}
      set early_low {}
      set worst_bit 0.0
      set bit 0
      foreach row $rows {
        set capture_max [dict get $row capture_max]
        set capture_min [dict get $row capture_min]
        lappend late_high  [expr {[dict get $row data_max_high] - $capture_max}]
        lappend late_low   [expr {[dict get $row data_max_low]  - $capture_max}]
        lappend early_high [expr {[dict get $row data_min_high] - $capture_min}]
        lappend early_low  [expr {[dict get $row data_min_low]  - $capture_min}]
        set worst_bit [expr {max($worst_bit, [dict get $row clock_to_d])}]
        lappend lines [format "%-20s %-3d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
          $bus_name $bit [dict get $row launch_max] [dict get $row clock_to_d] \
          [dict get $row data_max_high] [dict get $row data_min_low] $capture_max \
          [lindex $late_high end] [dict get $row launch]]
        incr bit
      }
      set late_skew  [expr {[tcl::mathfunc::max {*}$late_high]  - [tcl::mathfunc::min {*}$late_low]}]
      set early_skew [expr {[tcl::mathfunc::max {*}$early_high] - [tcl::mathfunc::min {*}$early_low]}]
      set skew [expr {max($late_skew, $early_skew)}]

      set result pass
      if {$worst_bit > $::bit_limit} {
        set result FAIL
        lappend misses [format "%s bit delay %.3f > %.1f ns" $bus_name $worst_bit $::bit_limit]
      }
      if {$skew > $::skew_limit} {
        set result FAIL
        lappend misses [format "%s skew %.3f > %.1f ns" $bus_name $skew $::skew_limit]
      }
      lappend lines [format "%-20s skew %.3f ns (late %.3f, early %.3f), worst clock to D %.3f ns: %s" \
        $bus_name $skew $late_skew $early_skew $worst_bit $result]
      lappend summary [list $bus_name $worst_bit $skew $result]
    }
  }
  lappend lines $rule
  if {[env_or CHECK_SPEF ""] ne ""} {
    set missing [unannotated_drivers $::bus_pins]
    if {[llength $missing]} {
      error "[llength $missing] drivers on the Gray paths or their clocks have no parasitics in the SPEF, first [lindex $missing 0]"
    }
  }
  lappend lines ""
  lappend lines "Summary, $corner corner"
  lappend lines ""
  set table_rule "==================== ============ ========== ======"
  lappend lines $table_rule
  lappend lines [format "%-20s %12s %10s %6s" Bus "Worst bit" Skew Result]
  lappend lines $table_rule
  foreach entry $summary {
    lassign $entry name worst skew result
    lappend lines [format "%-20s %12.3f %10.3f %6s" $name $worst $skew $result]
  }
  lappend lines $table_rule
  lappend lines [format "%-20s %12.1f %10.1f" Limit $::bit_limit $::skew_limit]
  lappend lines $table_rule

  set worst_bit [tcl::mathfunc::max {*}[lmap entry $summary {lindex $entry 1}]]
  set worst_skew [tcl::mathfunc::max {*}[lmap entry $summary {lindex $entry 2}]]
  lappend lines ""
  lappend lines [format "FIGURE gray_%s_worst_bit_ns %.3f" $corner $worst_bit]
  lappend lines [format "FIGURE gray_%s_worst_skew_ns %.3f" $corner $worst_skew]
  foreach miss $misses {
    lappend lines "  missed: $miss"
  }
  if {[llength $misses]} {
    lappend lines "FAIL gray_skew $corner: [llength $misses] limits missed, first: [lindex $misses 0]"
  } else {
    lappend lines [format "PASS gray_skew %s: 8 buses, worst bit %.3f ns, worst skew %.3f ns" $corner $worst_bit $worst_skew]
  }

  puts $report [join $lines \n]
  close $report
  set start [lsearch -exact $lines "Summary, $corner corner"]
  puts [join [lrange $lines $start end] \n]
  puts "report: $report_path"
  return [expr {[llength $misses] ? 1 : 0}]
}

if {[catch {main} status]} {
  puts "FAIL gray_skew: $status"
  exit 1
}
exit $status
