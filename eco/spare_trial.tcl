# ==============================================================================
# spare_trial.tcl : trial of the range-write rule on the spares
# ==============================================================================
# Step "map" wires the planned change of the profile sequencer into one spare
# cluster of a copy of the routed database and routes it. Steps "slow" and
# "fast" time it at one corner each, from the flow's extraction. Nothing of
# this enters the released layout.

source [file join [file dirname [info script]] layout.tcl]
source $::env(PNR_ECO_HOOK)

set step      $::env(TRIAL_STEP)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc find_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "trial: no instance $prefix*"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [loads_through [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "trial: [$inst getName] drives no net"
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

# ungated: the clock net reaches the core clock port through buffers and
# inverters alone
proc ungated {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [expr {$net eq $root}]
}

if {$step eq "map"} {
  open_layout $::env(TRIAL_START_DB) $trial_dir
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # ----------------------------------------------------------------------------
  # Nets of the change
  # ----------------------------------------------------------------------------
  set sequencer u_core.u_echo_path.u_profile_seq
  set written  [[find_inst $sequencer.written\$] findITerm Q]
  set pending  [[find_inst $sequencer.step_pending\$] findITerm Q]
  set boundary [[find_inst u_core.u_echo_path.u_echo_control.boundary\$] findITerm Q]
  set profile0 [find_inst "$sequencer.profile\\\[0\\\]\$"]

  # Not-step: the gate of step_pending, written and the boundary. Not-equal:
  # the compare with the last profile, which the first-profile select takes
  # together with not-step and written.
  set sources [lsort [list [$written getNet] [$pending getNet] [$boundary getNet]]]
  set not_step ""
  foreach iterm [loads_through [$written getNet]] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [source_net [$pin getNet]]
      }
    }
    if {[lsort $inputs] eq $sources && [string match sg13g2_o21ai* [[$inst getMaster] getName]]} {
      set not_step [output_net $inst]
    }
  }
  if {$not_step eq ""} {
    error "trial: no step gate of step_pending, written and the boundary"
  }

  set not_equal ""
  foreach iterm [loads_through $not_step] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nor3* [[$inst getMaster] getName]]} {
      continue
    }
    set others {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [source_net [$pin getNet]] ni [list $not_step [$written getNet]]} {
        lappend others [$pin getNet]
      }
    }
    if {[llength $others] == 1} {
      set not_equal [lindex $others 0]
    }
  }
  if {$not_equal eq ""} {
    error "trial: no first-profile select of not-step, written and the compare"
  }

  # The range register's clock gate: its enable is the PROFILE_RANGE write.
  set range_flop [find_inst "u_core.u_reg_file.profile_first_reg\\\[0\\\]\$"]
  set net [[$range_flop findITerm CLK] getNet]
  while {[set inst [driver $net]] ne "NULL" && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  }
  if {$inst eq "NULL"} {
    error "trial: no clock gate ahead of [$range_flop getName]"
  }
  set range_write [[$inst findITerm GATE] getNet]

  # The datapath reset register is set by the chip reset. The kit's scan flop
  # has a reset pin alone, so synthesis stores its complement and an inverter
  # on its output gives the true signal.
  set register [find_inst u_core.u_echo_path.u_echo_control.datapath_reset\$]
  set datapath_reset [[$register findITerm Q] getNet]
  if {[regexp {_P[NP]1_$} [$register getName]]} {
    set inverted $datapath_reset
    set datapath_reset ""
    foreach iterm [$inverted getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set datapath_reset [output_net [$iterm getInst]]
      }
    }
    if {$datapath_reset eq ""} {
      error "trial: no inverter on the stored complement [$inverted getName] of the datapath reset"
    }
  }

  foreach name {not_step not_equal range_write datapath_reset} {
    puts [format "trial: %-15s %s" $name [[set $name] getName]]
  }

  # ----------------------------------------------------------------------------
  # Cluster
  # ----------------------------------------------------------------------------
  # Every cluster holds the cells that the change takes: three inverters,
  # two NOR2, one AOI21 and the flop. The one taken has the least distance
  # in sum to the drivers of the five nets and to the select's loads.
  set anchors [list [driver $not_step] [driver $not_equal] [driver $range_write] [driver $datapath_reset]]
  foreach iterm [$not_equal getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend anchors [$iterm getInst]
    }
  }
  foreach inst $anchors {
    lassign [centre $inst] x y
    puts [format "trial: anchor %-48s %-16s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] $x $y]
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
  puts [format "trial: cluster %s, its flop %.1f um in sum from the anchors" $cluster [lindex $best 1]]
  foreach {role name} {step_inverter inv_0 keep_gate nor2_0 flag_gate a21oi_0 flag_inverter inv_1
                       flop sdfrbpq_0 equal_inverter inv_2 select_gate nor2_1} {
    set $role [$block findInst spare_${cluster}_$name]
    if {[set $role] eq "NULL"} {
      error "trial: no spare spare_${cluster}_$name"
    }
  }

  # Clock leaf and scan neighbour: the nearest core clock flop on an ungated
  # leaf. The spare takes that leaf and stands ahead of it in its chain.
  set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set neighbour ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set gap [distance $inst $flop]
    if {$neighbour ne "" && $gap >= [lindex $neighbour 1]} {
      continue
    }
    if {[ungated [[$inst findITerm CLK] getNet] $root]} {
      set neighbour [list $inst $gap]
    }
  }
  if {$neighbour eq ""} {
    error "trial: no flop on an ungated core clock leaf"
  }
  set neighbour [lindex $neighbour 0]
  set clock_leaf [[$neighbour findITerm CLK] getNet]
  set chain_in   [[$neighbour findITerm SCD] getNet]
  set scan_enable [[$neighbour findITerm SCE] getNet]
  puts [format "trial: clock leaf %s and chain place ahead of %s, %.1f um away" \
    [$clock_leaf getName] [$neighbour getName] [distance $neighbour $flop]]

  # Core reset: the leaf of the profile register's reset tree nearest the
  # spare flop
  set reset_root [source_net [[$profile0 findITerm RESET_B] getNet]]
  set candidates {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend candidates [list [distance $inst $flop] $inst]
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
    error "trial: no leaf of the core reset tree"
  }
  puts [format "trial: core reset leaf %s from %s, %.1f um away" [$core_reset getName] [$reset_root getName] [lindex $candidate 0]]

  # ----------------------------------------------------------------------------
  # Edits
  # ----------------------------------------------------------------------------
  global_route -start_incremental
  set touched [list $not_step $not_equal $range_write $datapath_reset $core_reset $clock_leaf $chain_in $scan_enable]
  set select_loads {}
  foreach iterm [$not_equal getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend select_loads $iterm
    }
  }

  proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] trial_$name]
  }
  # rewire: the pin leaves its net for another. Reset and tie nets are
  # dont_touch, which holds for the repairs but not for this change.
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

  foreach inst [list $step_inverter $keep_gate $flag_gate $flag_inverter $equal_inverter $select_gate] {
    $inst setDoNotTouch 0
  }

  set step   [new_net step]
  set keep   [new_net keep]
  set next_n [new_net flag_next_n]
  set next   [new_net flag_next]
  set flag   [new_net flag]
  set equal  [new_net equal]
  set select [new_net not_equal]

  rewire $step_inverter  A $not_step
  rewire $step_inverter  Y $step
  rewire $keep_gate      A $step
  rewire $keep_gate      B $datapath_reset
  rewire $keep_gate      Y $keep
  rewire $flag_gate      A1 $flag
  rewire $flag_gate      A2 $keep
  rewire $flag_gate      B1 $range_write
  rewire $flag_gate      Y $next_n
  rewire $flag_inverter  A $next_n
  rewire $flag_inverter  Y $next
  rewire $flop           D $next
  rewire $flop           CLK $clock_leaf
  rewire $flop           RESET_B $core_reset
  rewire $flop           SCE $scan_enable
  rewire $flop           SCD $chain_in
  rewire $flop           Q $flag
  rewire $neighbour      SCD $flag
  rewire $equal_inverter A $not_equal
  rewire $equal_inverter Y $equal
  rewire $select_gate    A $equal
  rewire $select_gate    B $flag
  rewire $select_gate    Y $select
  foreach iterm $select_loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $select
  }

  set new_nets [list $step $keep $next_n $next $flag $equal $select]
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set route_nets {}
  foreach net [concat $new_nets [lsort -unique $touched]] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      lappend route_nets [$net getName]
    }
  }
  detailed_route \
    -output_drc $trial_dir/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration \
    {*}[route_first_options $route_nets]

  set report [open $trial_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set antennas [check_antennas -report_file $trial_dir/antenna.rpt]
  puts "trial: $violations router violations, $antennas antenna violations"

  # ----------------------------------------------------------------------------
  # Wires and hand-off
  # ----------------------------------------------------------------------------
  set table [open $trial_dir/wires.txt w]
  foreach net [concat $new_nets [lsort -unique $touched]] {
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / $dbu}]
    set line [format "trial: wire %-44s %8.1f um, %d pins" [$net getName] $length [llength [$net getITerms]]]
    puts $line
    puts $table $line
  }
  close $table

  set cells [open $trial_dir/cells.txt w]
  foreach role {step_inverter keep_gate flag_gate flag_inverter flop equal_inverter select_gate neighbour} {
    set inst [set $role]
    lassign [centre $inst] x y
    set line [format "trial: cell %-15s %-28s %-18s %8.1f %8.1f" $role [$inst getName] [[$inst getMaster] getName] $x $y]
    puts $line
    puts $cells $line
  }
  close $cells

  write_db $trial_dir/trial.odb
  write_def $trial_dir/trial.def
  write_verilog $trial_dir/trial.v
  set options [expr {[info exists ::env(PNR_EXTRACT_OPTIONS)] ? $::env(PNR_EXTRACT_OPTIONS) : ""}]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
  write_spef $trial_dir/trial.spef
  if {$violations > 0 || $antennas > 0} {
    error "trial: the change left $violations router and $antennas antenna violations"
  }
  exit
}

# ------------------------------------------------------------------------------
# Timing at one corner
# ------------------------------------------------------------------------------
# One corner's views alone are loaded, so that the fast corner's hold is not
# timed with slow delays.
set corner $step
set suffix [string toupper $corner]
foreach lib [concat $::env(STD_LIB_$suffix) $::env(IO_LIB_$suffix) $::env(SRAM_LIBS_$suffix)] {
  read_liberty $lib
}
read_db $trial_dir/trial.odb
source_tool_hook
set ::clock_tree_built 1
read_constraints
read_spef $trial_dir/trial.spef

set block [ord::get_db_block]
set cluster [regsub {^.*spare_(c\d+)_sdfrbpq_0.*$} [exec grep -m1 "sdfrbpq" $trial_dir/cells.txt] {\1}]
set report $trial_dir/timing_$corner.rpt
set out [open $report w]
set worst_setup ""
set worst_hold  ""
foreach pin [list spare_${cluster}_inv_0/Y spare_${cluster}_nor2_0/Y spare_${cluster}_a21oi_0/Y spare_${cluster}_inv_1/Y \
               spare_${cluster}_sdfrbpq_0/D spare_${cluster}_sdfrbpq_0/Q spare_${cluster}_inv_2/Y spare_${cluster}_nor2_1/Y] {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "trial: no $delay path through $pin at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set line [format "trial: %-4s %-28s %-3s slack %7.3f ns at %s" $corner $pin $delay $slack $endpoint]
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
report_checks -through [get_pins spare_${cluster}_nor2_1/Y] -path_delay max -digits 3 >> $report
report_checks -through [get_pins spare_${cluster}_sdfrbpq_0/D] -path_delay min -digits 3 >> $report
puts [format "trial: %s worst setup slack %.3f ns, worst hold slack %.3f ns through the change" $corner $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "FAIL trial $corner: a path through the change misses timing"
  exit 1
}
puts "PASS trial $corner: setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns through the change"
