# ==============================================================================
# clock_report.tcl : clock insertion delay and skew per edge
# ==============================================================================
# Usage, one corner a session, in the router, OpenROAD or sta:
#   CHECK_CORNER=slow|fast and CHECK_ODB, CHECK_DEF or CHECK_NETLIST, [CHECK_SPEF]
# Without CHECK_SPEF the parasitics are estimated from placement. Liberty and
# LEF files come from the variables that flow/kit.mk exports.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Limits in ns, judged at the slow corner: clock, insertion limit, skew limit.
# An empty insertion limit means that only the skew has a target.
set clock_limits {
  CORE_CLK  3.5  0.6
  RXCLK0    3.5  0.5
  RXCLK1    3.5  0.5
  RXCLK2    3.5  0.5
  RXCLK3    3.5  0.5
  RCLK      {}   0.8
}
set judged_corner slow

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

  # Clocks are propagated only once the constraints see a built tree.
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
# Clock arrivals
# ------------------------------------------------------------------------------
# Arrivals are read at the register clock pins, where the kit's flops and
# memories take the rising transition. A register of the falling edge sees
# the clock through an inverter, so its pin rises half a period later.
proc edge_arrivals {clock edge} {
  set option [expr {$edge eq "rise" ? "-rise_clock" : "-fall_clock"}]
  set pins [all_registers $option $clock -clock_pins -edge_triggered]
  set waveform [$clock waveform]
  set edge_time [expr {1e9 * [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]

  set late {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set max [expr {$max - $edge_time}]
    set min [expr {$min - $edge_time}]
    if {$min < 0} {
      error [format "arrival %.3f ns at %s does not follow the %s edge of %s" \
        $max [get_full_name $pin] $edge [get_full_name $clock]]
    }
    lappend late [list $max [get_full_name $pin]]
    lappend early [list $min [get_full_name $pin]]
  }
  return [list [lsort -real -index 0 $late] [lsort -real -index 0 $early]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc main {} {
  set corner [env_or CHECK_CORNER ""]
  if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not '$corner'"
  }
  set parasitics [load_design $corner]
  set judged [expr {$corner eq $::judged_corner}]
  if {[env_or CHECK_SPEF ""] ne ""} {
    set missing [unannotated_drivers {}]
    if {[llength $missing]} {
      error "[llength $missing] clock network drivers have no parasitics in the SPEF, first [lindex $missing 0]"
    }
  }

  puts ""
  puts "Clock insertion and skew, $corner corner, parasitics $parasitics"
  puts "Insertion runs from the clock port to the register clock pins, late (max)"
  puts "and early (min) with derates of 5%. Skew is the spread of the"
  puts "arrivals over the registers of one edge at one derate."
  if {!$judged} {
    puts "Limits are judged at the $::judged_corner corner only."
  }
  puts ""
  set line [string repeat - 96]
  puts $line
  puts [format "%-9s %-5s %6s %10s %10s %8s %10s %8s  %s" \
    Clock Edge Regs "Ins. max" "Ins. min" Skew "Ins. lim" "Skew lim" Result]
  puts $line

  set misses {}
  set figures {}
  set extremes {}
  foreach {name insertion_limit skew_limit} $::clock_limits {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      error "clock $name is not defined"
    }
    set total 0
    foreach edge {rise fall} {
      lassign [edge_arrivals $clock $edge] late early
      set count [llength $late]
      incr total $count
      if {$count == 0} {
        puts [format "%-9s %-5s %6d %10s %10s %8s %10s %8s  %s" $name $edge 0 - - - - - "no registers"]
        continue
      }
      set late_max  [lindex $late end 0]
      set early_min [lindex $early 0 0]
      set skew [expr {max($late_max - [lindex $late 0 0], [lindex $early end 0] - $early_min)}]

      set result pass
      if {$judged && $insertion_limit ne "" && $late_max > $insertion_limit} {
        set result FAIL
        lappend misses [format "%s %s insertion %.3f > %.1f ns at %s" $name $edge $late_max $insertion_limit [lindex $late end 1]]
      }
      if {$judged && $skew > $skew_limit} {
        set result FAIL
        lappend misses [format "%s %s skew %.3f > %.1f ns" $name $edge $skew $skew_limit]
      }
      if {!$judged} {
        set result report
      }
      puts [format "%-9s %-5s %6d %10.3f %10.3f %8.3f %10s %8.1f  %s" $name $edge $count \
        $late_max $early_min $skew [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew_limit $result]
      lappend extremes [format "%-9s %-5s earliest %.3f ns at %s" $name $edge [lindex $late 0 0] [lindex $late 0 1]]
      lappend extremes [format "%-9s %-5s latest   %.3f ns at %s" $name $edge $late_max [lindex $late end 1]]
      lappend figures [format "FIGURE clock_%s_%s_%s_insertion_ns %.3f" $corner $name $edge $late_max]
      lappend figures [format "FIGURE clock_%s_%s_%s_skew_ns %.3f" $corner $name $edge $skew]
    }
    if {$total == 0} {
      error "clock $name reaches no register"
    }
  }
  puts $line

  set latches [llength [all_registers -level_sensitive -clock_pins]]
  puts "Latches left out: $latches"
  puts ""
  puts "Earliest and latest late arrivals:"
  foreach line $extremes {
    puts "  $line"
  }
  puts ""
  foreach figure $figures {
    puts $figure
  }
  foreach miss $misses {
    puts "  missed: $miss"
  }
  if {[llength $misses]} {
    puts "FAIL clock_report $corner: [llength $misses] limits missed, first: [lindex $misses 0]"
    return 1
  }
  if {$judged} {
    puts "PASS clock_report $corner: every insertion and skew within its limit"
  } else {
    puts "PASS clock_report $corner: reported, no limit at this corner"
  }
  return 0
}

if {[catch {main} status]} {
  puts "FAIL clock_report: $status"
  exit 1
}
exit $status
