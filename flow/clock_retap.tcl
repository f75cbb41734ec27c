# ==============================================================================
# clock_retap.tcl : clock gates on long wires moved to nearer taps
# ==============================================================================
# Sourced by eco.tcl with the routed wires' parasitics read, after
# global_route -start_incremental.

proc retap_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}
}

proc retap_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc signal_iterms {inst directions} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] in $directions} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# ------------------------------------------------------------------------------
# Ungated tree of the core clock
# ------------------------------------------------------------------------------
# Nets reached from the clock port through cells of one input and one output
# (the pad, trunk and tree buffers). Clock gates and registers end the walk.
set retap_clock      CORE_CLK
set retap_clock_port core_clk
set retap_tree_nets {}
set frontier [list [[$block findBTerm $retap_clock_port] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    dict set retap_tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [signal_iterms $inst {INPUT INOUT}]
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      set output_net [[lindex $outputs 0] getNet]
      if {$output_net ne "NULL" && ![dict exists $retap_tree_nets [$output_net getName]]} {
        lappend next $output_net
      }
    }
  }
  set frontier $next
}

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------
proc report_clock_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [retap_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "eco: %s registers %.3f to %.3f ns, skew %.3f ns" $clock \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

report_clock_spread $retap_clock

# ------------------------------------------------------------------------------
# Retap
# ------------------------------------------------------------------------------
# The tree builder clusters a gate's clock pin with sinks that can lie far
# away, and a long wire at a leaf is the part of the tree whose delay grows
# most from the flow's nominal extraction to the slow corner's maximum RC.
# Such a gate's registers then come last at sign-off although the tree was
# balanced here. A gate fed over more than the retap wire length moves to the
# ungated tree net within reach whose arrival at its load nearest the gate
# comes closest to the gate's present arrival, which keeps the balance and
# drops the long wire.
set retap_gate_clock_pin CLK
set retap_gate_output_pin GCLK
set dbu [$block getDefUnits]
set retapped 0
foreach gate [$block getInsts] {
  set clock_iterm [$gate findITerm $retap_gate_clock_pin]
  if {$clock_iterm eq "NULL" || [$gate findITerm $retap_gate_output_pin] eq "NULL"} {
    continue
  }
  set first_net [$clock_iterm getNet]
  if {$first_net eq "NULL" || ![dict exists $retap_tree_nets [$first_net getName]]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set wire_length 0.0
  foreach iterm [$first_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set wire_length [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    }
  }
  if {$wire_length <= $eco_retap_wire} {
    continue
  }
  set gate_arrival [retap_arrival [retap_pin $clock_iterm]]

  set best ""
  dict for {name net} $retap_tree_nets {
    if {$net eq $first_net || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
      continue
    }
    set nearest ""
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance <= $eco_retap_reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $iterm]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set arrival [retap_arrival [retap_pin [lindex $nearest 1]]]
    if {$arrival ne "" && ($best eq "" || abs($arrival - $gate_arrival) < [lindex $best 0])} {
      set best [list [expr {abs($arrival - $gate_arrival)}] $net $arrival [lindex $nearest 0]]
    }
  }

  if {$best eq ""} {
    puts [format "eco: clock gate %s kept on %s over %.0f um, no tree net within reach" \
      [$gate getName] [$first_net getName] $wire_length]
    continue
  }
  lassign $best error net arrival distance
  $clock_iterm disconnect
  $clock_iterm connect $net
  foreach touched [list $first_net $net] {
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  incr retapped
  puts [format "eco: clock gate %s moved from %s (%.0f um, %.3f ns) to %s (load at %.0f um, %.3f ns)" \
    [$gate getName] [$first_net getName] $wire_length $gate_arrival [$net getName] $distance $arrival]
}
puts "eco: $retapped clock gates retapped"
