# ==============================================================================
# range_write.tcl : range-write rule wired into release 2.2's spares
# ==============================================================================
# Step "map" makes the change on release 2.2's routed database in metal
# alone and writes the layout of release 2.3. Steps "slow" and "fast" time
# the changed paths at one corner each, from the parasitics in ECO_SPEF.

source [file join [file dirname [info script]] layout.tcl]
source $::env(PNR_ECO_HOOK)

set step    $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# source_net: the net behind any buffers that drive this one
proc source_net {net} {
  while {[set inst [driver $net]] ne "NULL" && [is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# loads_through: input pins fed by the net, through any buffers
proc loads_through {net} {
  set loads {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [loads_through [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ungated: the clock net reaches the root through buffers and inverters alone
proc ungated {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf)} [master_of $inst]]} {
      return 0
    }
    set net [[lindex [input_pins_of $inst] 0] getNet]
  }
  return [expr {$net eq $root}]
}

proc input_pins_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Roles of the spare cells in the change, by kind and index in the cluster
set roles {
  flag       sdfrbpq_0
  flag_hold  a21oi_0
  flag_next  nor2_0
  equal      inv_0
  select     nor2_1
}

if {$step eq "map"} {
  open_layout $::env(ECO_START_DB) $eco_dir
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  }

  # ----------------------------------------------------------------------------
  # Nets of the change
  # ----------------------------------------------------------------------------
  set sequencer {^u_core\.u_echo_path\.u_profile_seq\.}
  set written  [[find_inst "${sequencer}written\\\$"] findITerm Q]
  set pending  [[find_inst "${sequencer}step_pending\\\$"] findITerm Q]
  set boundary [[find_inst {^u_core\.u_echo_path\.u_echo_control\.boundary\$}] findITerm Q]

  # Not-applied: the gate of written, step_pending and the boundary, low in
  # a cycle whose boundary applies a step or a PROFILE write
  set sources [lsort [list [$written getNet] [$pending getNet] [$boundary getNet]]]
  set not_applied ""
  foreach iterm [loads_through [$written getNet]] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [input_pins_of $inst] {
      lappend inputs [source_net [$pin getNet]]
    }
    if {[lsort $inputs] eq $sources && [string match sg13g2_o21ai* [master_of $inst]]} {
      set not_applied [output_net $inst]
    }
  }
  if {$not_applied eq ""} {
    error "eco: no gate of written, step_pending and the boundary"
  }

  # Not-last: the compare with LAST, the one input of the first-profile
  # select besides not-applied and written
  set not_last ""
  foreach iterm [loads_through $not_applied] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nor3* [master_of $inst]]} {
      continue
    }
    set others {}
    foreach pin [input_pins_of $inst] {
      if {[source_net [$pin getNet]] ni [list $not_applied [$written getNet]]} {
        lappend others [$pin getNet]
      }
    }
    if {[llength $others] == 1} {
      set not_last [lindex $others 0]
    }
  }
  if {$not_last eq ""} {
    error "eco: no first-profile select of not-applied, written and the compare"
  }

  # Range write: the enable of the clock gate ahead of the range register
  set range_flop [find_inst {^u_core\.u_reg_file\.profile_first_reg\\\[0\\\]\$}]
  set net [[$range_flop findITerm CLK] getNet]
  while {[set inst [driver $net]] ne "NULL" && ![string match sg13g2_*lgcp* [master_of $inst]]} {
    set net [[lindex [input_pins_of $inst] 0] getNet]
  }
  if {$inst eq "NULL"} {
    error "eco: no clock gate ahead of [$range_flop getName]"
  }
  set range_write [[$inst findITerm GATE] getNet]

  # Datapath reset, true polarity. The kit's scan flop has a reset pin
  # alone, so synthesis stores this register's complement, and an inverter
  # on its output gives the true signal.
  set register [find_inst {^u_core\.u_echo_path\.u_echo_control\.datapath_reset\$}]
  set datapath_reset [[$register findITerm Q] getNet]
  if {[regexp {_P[NP]1_$} [$register getName]]} {
    set inverted $datapath_reset
    set datapath_reset ""
    foreach iterm [input_pins $inverted] {
      if {[string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
        set datapath_reset [output_net [$iterm getInst]]
      }
    }
    if {$datapath_reset eq ""} {
      error "eco: no inverter on the stored complement [$inverted getName] of the datapath reset"
    }
  }

  foreach name {not_applied not_last range_write datapath_reset} {
    puts [format "eco: net %-15s %s" $name [[set $name] getName]]
  }

  # ----------------------------------------------------------------------------
  # Cluster
  # ----------------------------------------------------------------------------
  # Every cluster holds the cells of the change. The one taken has the least
  # distance in sum from its flop to the drivers of the four nets and to the
  # loads of the compare.
  set anchors [list [driver $not_applied] [driver $not_last] [driver $range_write] [driver $datapath_reset]]
  foreach iterm [input_pins $not_last] {
    lappend anchors [$iterm getInst]
  }
  foreach inst $anchors {
    lassign [centre $inst] x y
    puts [format "eco: anchor %-48s %-16s %8.1f %8.1f" [$inst getName] [master_of $inst] $x $y]
  }
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_sdfrbpq_0$} [$inst getName] -> cluster]} {
      continue
    }
    set sum 0.0
    foreach anchor $anchors {
      set sum [expr {$sum + [distance $inst $anchor]}]
    }
    if {$best eq "" || $sum < [lindex $best 1]} {
      set best [list $cluster $sum]
    }
  }
  set cluster [lindex $best 0]
  puts [format "eco: cluster %s, its flop %.1f um in sum from the anchors" $cluster [lindex $best 1]]
  foreach {role kind} $roles {
    set cell($role) [$block findInst spare_${cluster}_$kind]
    if {$cell($role) eq "NULL"} {
      error "eco: no spare spare_${cluster}_$kind"
    }
  }

  # Clock leaf and chain place: the nearest scan flop on an ungated leaf of
  # the core clock. The spare takes that leaf and stands ahead of that flop
  # in its chain, so the shift path needs no lockup latch.
  set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set neighbour ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [master_of $inst]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set gap [distance $inst $cell(flag)]
    if {$neighbour ne "" && $gap >= [lindex $neighbour 1]} {
      continue
    }
    if {[ungated [[$inst findITerm CLK] getNet] $root]} {
      set neighbour [list $inst $gap]
    }
  }
  if {$neighbour eq ""} {
    error "eco: no scan flop on an ungated core clock leaf"
  }
  set neighbour [lindex $neighbour 0]
  set clock_leaf  [[$neighbour findITerm CLK] getNet]
  set chain_in    [[$neighbour findITerm SCD] getNet]
  set scan_enable [[$neighbour findITerm SCE] getNet]
  puts [format "eco: clock leaf %s and chain place ahead of %s, %.1f um away" \
    [$clock_leaf getName] [$neighbour getName] [distance $neighbour $cell(flag)]]

  # Core reset: the leaf of the profile register's reset tree nearest the
  # spare flop
  set profile0 [find_inst "${sequencer}profile\\\\\\\[0\\\\\\\]"]
  set reset_root [source_net [[$profile0 findITerm RESET_B] getNet]]
  set candidates {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend candidates [list [distance $inst $cell(flag)] $inst]
    }
  }
  set core_reset ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm RESET_B] getNet]
    if {[source_net $net] eq $reset_root} {
      set core_reset $net
      break
    }
  }
  if {$core_reset eq ""} {
    error "eco: no leaf of the core reset tree"
  }
  puts [format "eco: core reset leaf %s from %s, %.1f um away" [$core_reset getName] [$reset_root getName] [lindex $candidate 0]]

  # ----------------------------------------------------------------------------
  # Edits
  # ----------------------------------------------------------------------------
  global_route -start_incremental
  set touched [list $not_applied $not_last $range_write $datapath_reset $core_reset $clock_leaf $chain_in $scan_enable]
  set select_loads [input_pins $not_last]

  # rewire: the pin leaves its net for another. Reset, clock and tie nets
  # are dont_touch, which holds for the repairs but not for this change.
  proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::touched $old
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }

  foreach role [dict keys $roles] {
    $cell($role) setDoNotTouch 0
  }
  foreach name {hold_n flag_next flag equal not_last} {
    set new($name) [odb::dbNet_create $block range_write_$name]
  }

  # Flag: set by the range write, held while no step or PROFILE write is
  # applied, cleared while the datapath reset is held
  rewire $cell(flag_hold) A1 $new(flag)
  rewire $cell(flag_hold) A2 $not_applied
  rewire $cell(flag_hold) B1 $range_write
  rewire $cell(flag_hold) Y  $new(hold_n)
  rewire $cell(flag_next) A  $new(hold_n)
  rewire $cell(flag_next) B  $datapath_reset
  rewire $cell(flag_next) Y  $new(flag_next)
  rewire $cell(flag)      D       $new(flag_next)
  rewire $cell(flag)      CLK     $clock_leaf
  rewire $cell(flag)      RESET_B $core_reset
  rewire $cell(flag)      SCE     $scan_enable
  rewire $cell(flag)      SCD     $chain_in
  rewire $cell(flag)      Q       $new(flag)
  rewire $neighbour       SCD     $new(flag)

  # First-profile select: the compare with LAST or the flag
  rewire $cell(equal)  A $not_last
  rewire $cell(equal)  Y $new(equal)
  rewire $cell(select) A $new(equal)
  rewire $cell(select) B $new(flag)
  rewire $cell(select) Y $new(not_last)
  foreach iterm $select_loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $new(not_last)
  }

  set new_nets {}
  foreach name [lsort [array names new]] {
    lappend new_nets $new($name)
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set route_nets {}
  foreach net [concat $new_nets $touched] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1} {
      lappend route_nets [$net getName]
    }
  }
  detailed_route \
    -output_drc $eco_dir/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration \
    {*}[route_first_options $route_nets]

  set report [open $eco_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
  puts "eco: $violations router violations, $antennas antenna violations"

  # ----------------------------------------------------------------------------
  # Cells unchanged
  # ----------------------------------------------------------------------------
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco: cells were added, moved or changed: [lrange $changed 0 9]"
  }
  if {$violations > 0 || $antennas > 0} {
    error "eco: the change left $violations router and $antennas antenna violations"
  }

  # ----------------------------------------------------------------------------
  # Record of the change
  # ----------------------------------------------------------------------------
  set wires [open $eco_dir/wires.txt w]
  foreach net [concat $new_nets $touched] {
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / $dbu}]
    set line [format "eco: wire %-44s %8.1f um, %2d pins" [$net getName] $length [llength [$net getITerms]]]
    puts $line
    puts $wires $line
  }
  close $wires

  set used [open $eco_dir/used_spares.txt w]
  foreach {role kind} $roles {
    set inst $cell($role)
    lassign [centre $inst] x y
    puts $used [format "%-24s %-10s" [$inst getName] $role]
    puts [format "eco: cell %-10s %-24s %-18s %8.1f %8.1f" $role [$inst getName] [master_of $inst] $x $y]
  }
  close $used
  set chain [open $eco_dir/chain.txt w]
  puts $chain [format "%s ahead of %s on %s" [$cell(flag) getName] [$neighbour getName] [$clock_leaf getName]]
  close $chain

  # ----------------------------------------------------------------------------
  # Layout of the release
  # ----------------------------------------------------------------------------
  set final_dir [file join [file dirname $eco_dir] final]
  file mkdir $final_dir
  write_db $final_dir/$::env(TOP).odb
  write_def $final_dir/$::env(TOP).def
  write_verilog $final_dir/$::env(TOP).v
  write_verilog -include_pwr_gnd $final_dir/$::env(TOP)_power.v
  extract_layout $final_dir/$::env(TOP).spef
  report_checks -path_delay min_max -group_path_count 5 -format end > $final_dir/timing.rpt
  report_checks -path_delay min_max -digits 3 >> $final_dir/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final_dir/timing.rpt
  report_scenes eco
  exit
}

# ------------------------------------------------------------------------------
# Timing of the change at one corner
# ------------------------------------------------------------------------------
# One corner's views alone are loaded, so that the fast corner's hold is not
# timed with slow delays. The functional mode's constraints are read.
set corner $step
set suffix [string toupper $corner]
foreach lib [concat $::env(STD_LIB_$suffix) $::env(IO_LIB_$suffix) $::env(SRAM_LIBS_$suffix)] {
  read_liberty $lib
}
read_db $::env(ECO_TIMED_DB)
source_tool_hook
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_SPEF)

set used_file [open $eco_dir/used_spares.txt]
set pins {}
foreach {inst role} [read $used_file] {
  if {$role eq "flag"} {
    lappend pins $inst/D $inst/Q
  } else {
    lappend pins $inst/Y
  }
}
close $used_file

set report $eco_dir/timing_$corner.rpt
set out [open $report w]
puts $out "Paths through the change at the $corner corner, parasitics $::env(ECO_SPEF)"
set worst_setup ""
set worst_hold  ""
foreach pin $pins {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco: no $delay path through $pin at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set line [format "eco: %-4s %-26s %-3s slack %7.3f ns at %s" $corner $pin $delay $slack $endpoint]
    puts $line
    puts $out $line
    if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
puts $out ""
close $out
foreach pin $pins {
  report_checks -through [get_pins $pin] -path_delay min_max -digits 3 >> $report
}
puts [format "eco: %s worst setup slack %.3f ns, worst hold slack %.3f ns through the change" $corner $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "FAIL eco $corner: a path through the change misses timing"
  exit 1
}
puts "PASS eco $corner: setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns through the change"
