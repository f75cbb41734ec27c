# ------------------------------------------------------------------------------
# scan_stitch.tcl : stitch four scan chains by location
# ------------------------------------------------------------------------------
# Sourced into the loaded design after the first global placement, once
# scan_replace.tcl has swapped the flops. Chain i runs from scan_in[i] to
# scan_out[i], and the scan output is gated by test_mode.

set stitch_block      [ord::get_db_block]
set stitch_db         [ord::get_db]
set stitch_chains     4
set stitch_max_length 1250

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
proc stitch_pad_core_net {port_name core_pin} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan_stitch: the design has no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* $master]} {
      return [[$iterm getInst] findITerm $core_pin]
    }
  }
  error "scan_stitch: no pad on port $port_name"
}

proc stitch_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Walks the clock pin's net back through buffers, inverters and clock gates to
# its pad, and returns the pad's name and the flop's active edge.
proc stitch_clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: [$flop getName] has an open clock"
    }
    if {[$net getBTermCount] > 0} {
      return [list [[$net get1stBTerm] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: nothing drives the clock of [$flop getName]"
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn  { return [list [$cell getName] $inverted] }
      sg13g2_inv_*    { set inverted [expr {!$inverted}]; set net [[$cell findITerm A] getNet] }
      sg13g2_buf_*    { set net [[$cell findITerm A] getNet] }
      sg13g2_*lgcp_*  { set net [[$cell findITerm CLK] getNet] }
      default         { error "scan_stitch: clock of [$flop getName] passes $master [$cell getName]" }
    }
  }
  error "scan_stitch: clock of [$flop getName] is too deep to trace"
}

proc stitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------
# A domain is a clock pad and an edge. Each synchronizer bit is one unit of two
# flops, so that its stages stay consecutive and no chain ends on the first.
set flop_by_key {}
set stitch_flops {}
foreach inst [$stitch_block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend stitch_flops $inst
    regsub {\$.*$} [$inst getName] {} key
    dict set flop_by_key $key $inst
  }
}
if {[llength $stitch_flops] == 0} {
  error "scan_stitch: no scan flops; run scan_replace.tcl first"
}

set units {}
foreach inst $stitch_flops {
  regsub {\$.*$} [$inst getName] {} key
  if {[string first .stage_sync $key] >= 0} {
    regsub {\.stage_sync} $key {.stage_meta} first
    if {[dict exists $flop_by_key $first]} {
      continue
    }
  }
  set members [list $inst]
  if {[string first .stage_meta $key] >= 0} {
    regsub {\.stage_meta} $key {.stage_sync} second
    if {![dict exists $flop_by_key $second]} {
      error "scan_stitch: [$inst getName] has no second stage"
    }
    lappend members [dict get $flop_by_key $second]
  }
  lassign [stitch_clock_domain $inst] root falling
  foreach member [lrange $members 1 end] {
    if {[stitch_clock_domain $member] ne [list $root $falling]} {
      error "scan_stitch: the stages of [$inst getName] are clocked apart"
    }
  }
  lassign [stitch_center [lindex $members end]] x y
  dict lappend units [list $root $falling] [list $x $y $members]
}

# ------------------------------------------------------------------------------
# Domain order
# ------------------------------------------------------------------------------
# Falling-edge domains go first and rising-edge ones after, so that every flop
# shifts on its own. The change of edge stays inside one clock, which needs no
# lockup latch because it has half a period both ways.
set domains {}
dict for {domain members} $units {
  set sum 0.0
  foreach unit $members {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend domains [list $domain [expr {$sum / [llength $members]}]]
}
set domains [lmap entry [lsort -real -index 1 $domains] {lindex $entry 0}]
set falling_domains {}
set rising_domains {}
foreach domain $domains {
  if {[lindex $domain 1]} {
    lappend falling_domains $domain
  } else {
    lappend rising_domains $domain
  }
}
if {[llength $falling_domains]} {
  set last_root [lindex $falling_domains end 0]
  set first [lsearch -exact $rising_domains [list $last_root 0]]
  if {$first > 0} {
    set rising_domains [linsert [lreplace $rising_domains $first $first] 0 [list $last_root 0]]
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Each domain is walked in horizontal bands, alternating direction.
set row_height [[lindex [$stitch_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set sequence {}
foreach domain [concat $falling_domains $rising_domains] {
  set members [dict get $units $domain]
  set xs [lmap unit $members {lindex $unit 0}]
  set ys [lmap unit $members {lindex $unit 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set band [expr {max($row_height, int(2.0 * sqrt(double($width) * $height / [llength $members])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $members {
    lassign $unit x y
    set index [expr {($y - $bottom) / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $domain [lindex $unit 2]]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lrange $unit 2 3]
  }
}

# ------------------------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------------------------
# Chains over the length limit are still stitched, so that the layout goes
# on, and the chain check fails on them.
set total [llength $stitch_flops]
set target [expr {($total + $stitch_chains - 1) / $stitch_chains}]
if {$target > $stitch_max_length} {
  puts "scan_stitch: $total flops need chains of $target, over the limit of $stitch_max_length"
}
set chains {}
set chain {}
set length 0
foreach unit $sequence {
  set size [llength [lindex $unit 1]]
  if {$length + $size > $target && [llength $chains] < $stitch_chains - 1} {
    lappend chains $chain
    set chain {}
    set length 0
  }
  lappend chain $unit
  incr length $size
}
lappend chains $chain

# ------------------------------------------------------------------------------
# Wire the chains
# ------------------------------------------------------------------------------
set test_mode_net [[stitch_pad_core_net test_mode p2c] getNet]
set lockup_master [$stitch_db findMaster sg13g2_dllrq_1]
set tie_master    [$stitch_db findMaster sg13g2_tiehi]
set gate_master   [$stitch_db findMaster sg13g2_and2_1]
set lockups 0
set old_drivers {}

for {set index 0} {$index < $stitch_chains} {incr index} {
  set chain [lindex $chains $index]
  set shift_net [stitch_net_of [stitch_pad_core_net scan_in\[$index\] p2c] scan_in_$index]
  set previous_domain ""
  set previous_flop ""
  set flops 0

  foreach unit $chain {
    lassign $unit domain members
    foreach flop $members {
      # A change of clock gets a latch that opens on the launching clock's
      # second half, so the next domain captures with half a period of hold.
      if {$previous_domain ne "" && [lindex $domain 0] ne [lindex $previous_domain 0]} {
        set name scan_lockup_${index}_$lockups
        set latch [odb::dbInst_create $stitch_block $lockup_master $name]
        set tie   [odb::dbInst_create $stitch_block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $stitch_block ${name}_high]
        set latch_net [odb::dbNet_create $stitch_block ${name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $shift_net
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_flop getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set shift_net $latch_net
        incr lockups
      }
      [$flop findITerm SCD] connect $shift_net
      set shift_net [stitch_net_of [$flop findITerm Q] scan_q_${index}_$flops]
      set previous_domain $domain
      set previous_flop $flop
      incr flops
    }
  }

  # Scan output, held low outside test mode
  set pad_input [stitch_pad_core_net scan_out\[$index\] c2p]
  set old_net [$pad_input getNet]
  if {$old_net ne "NULL"} {
    $pad_input disconnect
    lappend old_drivers $old_net
  }
  set gate [odb::dbInst_create $stitch_block $gate_master scan_out_gate_$index]
  set gate_net [odb::dbNet_create $stitch_block scan_out_gate_${index}_x]
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gate_net
  $pad_input connect $gate_net
  lassign [$previous_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts "scan_stitch: chain $index has $flops flops"
}

# ------------------------------------------------------------------------------
# Tie cells left idle
# ------------------------------------------------------------------------------
foreach net [lsort -unique $old_drivers] {
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

puts "scan_stitch: $total flops in $stitch_chains chains, $lockups lockup latches"
