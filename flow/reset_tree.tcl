# ==============================================================================
# reset_tree.tcl : planned buffer trees for the asynchronous resets
# ==============================================================================
# Sourced by cts.tcl once the clock trees are placed. Each reset root (a
# reset synchronizer's bypass multiplexer, and the rst_n and test_mode pads
# that feed them) gets a tree of strong buffers over clusters of its loads,
# and every net of the tree keeps wider spacing. A reset net driven weakly
# over a long wire can be flipped by switching neighbours with no timing
# failure to show it, and the repairs' own cure for it is a chain of the
# smallest buffers, which costs the recovery paths and the lanes' timing.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_urx [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Roots and their loads
# ------------------------------------------------------------------------------
proc is_plain_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads_below: the load pins under a net, through plain buffers, and the
# buffers passed on the way
proc loads_below {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set below [output_net $inst]
    if {[is_plain_buffer $inst] && $below ne "NULL"} {
      lassign [loads_below $below] more_loads more_buffers
      set loads   [concat $loads $more_loads]
      set buffers [concat $buffers [list $inst] $more_buffers]
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

set reset_roots {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_reset_sync_*.u_bypass} [$inst getName]]} {
    lappend reset_roots [output_net $inst]
  }
}
foreach port {rst_n test_mode} {
  lappend reset_roots [[[$block findInst u_pad_$port] findITerm p2c] getNet]
}
if {[llength $reset_roots] < 3} {
  error "reset_tree: found [llength $reset_roots] reset roots"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
proc pin_location {object} {
  set inst [expr {[string match "*dbITerm*" $object] ? [$object getInst] : $object}]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_of {buffer} {
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# split_points: halves a list of {item x y} along its longer side until each
# part holds at most size items and spans at most span um either way
proc split_points {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  if {[llength $points] == 1 || ([llength $points] <= $size && max($width, $height) <= $span)} {
    return [list $points]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_points [lrange $sorted $half end] $size $span]]
}

proc pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# add_buffer: one buffer of the tree in front of the given load pins
proc add_buffer {cell pins location name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
                -location $location -buffer_name $name -net_name ${name}_net]
  set inst [instance_of $buffer]
  lappend ::tree_nets [output_net $inst]
  incr ::added
  return $inst
}

# Macro boxes with their halos, in um, where no repeater can stand
set blocked_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lappend blocked_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] \
                                [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
                                [expr {[$box xMax] / double($dbu) + $macro_halo_x}] \
                                [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}

# crossing: the stretch {enter leave} of the line from a to b, as fractions of
# its length, that lies inside a box, or nothing
proc crossing {a b box} {
  lassign $a ax ay
  lassign $b bx by
  lassign $box x0 y0 x1 y1
  set enter 0.0
  set leave 1.0
  foreach low [list $x0 $y0] high [list $x1 $y1] start [list $ax $ay] end [list $bx $by] {
    set delta [expr {$end - $start}]
    if {abs($delta) < 1e-6} {
      if {$start <= $low || $start >= $high} {
        return {}
      }
      continue
    }
    set t0 [expr {($low - $start) / $delta}]
    set t1 [expr {($high - $start) / $delta}]
    set enter [expr {max($enter, min($t0, $t1))}]
    set leave [expr {min($leave, max($t0, $t1))}]
  }
  return [expr {$enter < $leave ? [list $enter $leave] : {}}]
}

# way: corner points from a to b that pass a macro row through the gap
# beside a macro rather than over it, since the macros leave no vertical
# layer free above them. A way that crosses a macro mostly sideways stays on
# the horizontal layer above it.
proc way {a b {depth 0}} {
  set first ""
  set first_enter 2.0
  foreach box $::blocked_boxes {
    set stretch [crossing $a $b $box]
    if {$stretch eq "" || [lindex $stretch 0] <= 0.0 || [lindex $stretch 1] >= 1.0} {
      continue
    }
    if {[lindex $stretch 0] < $first_enter} {
      set first_enter [lindex $stretch 0]
      set first $box
    }
  }
  lassign $a ax ay
  lassign $b bx by
  if {$first eq "" || abs($by - $ay) < abs($bx - $ax) || $depth > 4} {
    return [list $a $b]
  }

  # The row: every macro beside the one crossed, and the gaps between them
  lassign $first fx0 fy0 fx1 fy1
  set row_low  $fy0
  set row_high $fy1
  set edges [list $::core_llx]
  foreach box $::blocked_boxes macro $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $fy1 && $y1 > $fy0} {
      set row_low  [expr {min($row_low, $y0)}]
      set row_high [expr {max($row_high, $y1)}]
      lappend edges [lindex $macro 0] [lindex $macro 2]
    }
  }
  lappend edges $::core_urx
  set edges [lsort -real $edges]

  # Where a row's ends serve no reset branch, only the gaps between its own
  # macros remain.
  if {!$::reset_row_end_gaps} {
    set edges [lrange $edges 2 end-2]
  }
  set best ""
  foreach {left right} $edges {
    if {$right - $left < 1.0} {
      continue
    }
    set x [expr {($left + $right) / 2.0}]
    set below [list $x [expr {$row_low - 2.0}]]
    set above [list $x [expr {$row_high + 2.0}]]
    lassign [expr {$ay < $by ? [list $below $above] : [list $above $below]}] entry leave
    set cost [expr {abs($x - $ax) + abs($x - $bx)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $entry $leave]
    }
  }
  lassign $best cost entry leave
  incr depth
  return [concat [lrange [way $a $entry $depth] 0 end-1] [way $leave $b $depth]]
}

# reach: repeaters at most one reach apart in front of a load pin at from,
# on the way to a driver at to, with one on each side of a macro that the
# way crosses; returns the pin that the driver is to take
proc reach {iterm from to name} {
  set step_number 0
  set corners [way $from $to]
  for {set corner 0} {$corner < [llength $corners] - 1} {incr corner} {
    set start [lindex $corners $corner]
    set end   [lindex $corners [expr {$corner + 1}]]
    lassign $start from_x from_y
    lassign $end to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($distance / $::reset_max_reach)) - 1}]
    set steps {}
    for {set step 1} {$step <= $count} {incr step} {
      lappend steps [expr {double($step) / ($count + 1)}]
    }
    foreach box $::blocked_boxes {
      set stretch [crossing $start $end $box]
      if {$stretch eq ""} {
        continue
      }
      lassign $stretch enter leave
      set margin [expr {2.0 / max($distance, 1.0)}]
      set steps [lmap step $steps {expr {$step > $enter && $step < $leave ? [continue] : $step}}]
      foreach step [list [expr {$enter - $margin}] [expr {$leave + $margin}]] {
        if {$step > 0.0 && $step < 1.0} {
          lappend steps $step
        }
      }
    }

    # The end of each leg but the last takes a repeater of its own.
    if {$corner < [llength $corners] - 2} {
      lappend steps 1.0
    }
    foreach fraction [lsort -real $steps] {
      set location [list [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
      set inst [add_buffer $::reset_repeater_buffer [list $iterm] $location ${name}_[incr step_number]]
      lappend ::repeater_nets [output_net $inst]
      set iterm [$inst findITerm A]
      incr ::repeaters
    }
  }
  return $iterm
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
create_ndr -name reset_spacing -spacing $reset_net_spacing
create_ndr -name reset_repeater_spacing -spacing $reset_repeater_spacing

# fold_inverter_pairs: loads that synthesis hung behind two inverters on a
# root net go back onto the root, and the second inverter goes. Synthesis
# splits a reset net in this way once it also feeds logic (the clock gates
# that open during reset), and the loads behind the pair would get no tree.
proc fold_inverter_pairs {root_net} {
  set folded 0
  foreach iterm [$root_net getITerms] {
    set first [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$first getMaster] getName]]} {
      continue
    }
    set middle [output_net $first]
    foreach middle_iterm [$middle getITerms] {
      set second [$middle_iterm getInst]
      if {![$middle_iterm isInputSignal] || ![string match sg13g2_inv_* [[$second getMaster] getName]]} {
        continue
      }
      set below [output_net $second]
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $root_net
        }
      }
      $middle_iterm disconnect
      odb::dbInst_destroy $second
      odb::dbNet_destroy $below
      incr folded
    }
  }
  return $folded
}

set rst_n_name [[[[$block findInst u_pad_rst_n] findITerm p2c] getNet] getName]
set removed       0
set folded        0
set added         0
set repeaters     0
set tree_nets     {}
set repeater_nets {}
foreach root_net $reset_roots {
  set root_name [$root_net getName]
  lassign [loads_below $root_net] loads buffers

  # Buffers left by earlier repairs go first, so that every load hangs on the
  # root net again. Inverter pairs are folded after that, and the buffers
  # behind them go too.
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
    incr removed [llength $buffers]
  }
  set root_net [$block findNet $root_name]
  if {$reset_fold_inverters && [set pairs [fold_inverter_pairs $root_net]] > 0} {
    incr folded $pairs
    lassign [loads_below $root_net] loads buffers
    if {[llength $buffers] > 0} {
      remove_buffers {*}[lmap inst $buffers {$inst getName}]
      incr removed [llength $buffers]
    }
    set root_net [$block findNet $root_name]
  }
  lassign [loads_below $root_net] loads buffers
  if {[llength $buffers] > 0} {
    error "reset_tree: $root_name still has [llength $buffers] buffers"
  }

  # A synchronizer placed beside its pad hangs on the tree's root buffer,
  # ahead of the repeaters.
  set root_loads {}
  if {$reset_sync_at_pad ne "" && $root_name eq $rst_n_name} {
    set root_loads [lmap iterm $loads {expr {[string match "${reset_sync_at_pad}*" [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set loads [lmap iterm $loads {expr {$iterm in $root_loads ? [continue] : $iterm}}]
  }
  set points [lmap iterm $loads {concat [list $iterm] [pin_location $iterm]}]
  set stem [regsub -all {\W} $root_name _]
  set span $reset_max_span
  set size $reset_leaf_fanout
  set cell $reset_leaf_buffer
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    set next {}
    set index 0
    foreach cluster [split_points $points $size $span] {
      set centre [centre_of $cluster]
      set pins {}
      foreach point $cluster {
        set from [centre_of [list $point]]
        lappend pins [reach [lindex $point 0] $from $centre reset_tree_repeater_${level}_${index}_[llength $pins]_$stem]
      }
      set inst [add_buffer $cell $pins $centre reset_tree_${level}_${index}_$stem]
      lappend next [concat [list [$inst findITerm A]] [pin_location $inst]]
      incr index
    }
    set points $next
    set span [expr {$span * 2}]
    set size $reset_branch_fanout
    set cell $reset_branch_buffer
    incr level
  }

  # The top of the tree hangs on a strong driver beside the root.
  set top [lindex $points 0]
  set driver_location [centre_of [list $top]]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_location [centre_of [list [concat [list $iterm] [pin_location $iterm]]]]
    }
  }
  set pin [reach [lindex $top 0] [centre_of [list $top]] $driver_location reset_tree_repeater_top_$stem]
  set root_buffer [add_buffer $reset_root_buffer [list $pin] $driver_location reset_tree_root_$stem]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect [output_net $root_buffer]
  }
  lappend tree_nets $root_net
  puts [format "reset_tree: %-12s %5d loads, %d levels" $root_name [llength $loads] $level]
}

foreach net $tree_nets {
  set rule [expr {$net in $repeater_nets ? "reset_repeater_spacing" : "reset_spacing"}]
  assign_ndr -ndr $rule -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells reset_tree_*]
puts "reset_tree: $removed buffers removed, $folded inverter pairs folded, $added placed ($repeaters repeaters), [llength $tree_nets] nets with wider spacing"
