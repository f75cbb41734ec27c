# ==============================================================================
# cts.tcl : clock trunk, clock trees and repair behind them
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_stage detail_place
source_tool_hook
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pad_net {pad pin} {
  set iterm [[ord::get_db_block] findITerm $pad/$pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: $pad/$pin is not connected"
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Transmit flops
# ------------------------------------------------------------------------------
# Each flop that drives a transmit pad is moved beside that pad, so that the
# forwarded clock can leave from a branch next to the flops that launch its data.
set tx_pads {u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_frame}
set tx_flops {}
foreach pad $tx_pads {
  set driver [$block findITerm $pad/c2p]
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  if {![[$flop getMaster] isSequential]} {
    error "cts: $pad is not driven by a flop"
  }
  lassign [pin_centre $driver] pad_x pad_y
  set x [expr {[$core xMax] / double($dbu) - $tx_flop_inset}]
  $flop setLocation [expr {round($x * $dbu)}] [expr {round($pad_y * $dbu)}]
  lappend tx_flops $flop
  puts [format "cts: %-50s beside %s" [$flop getName] $pad]
}

# The transmit nets wait for their delay chains, so repair keeps off them.
set_dont_touch [get_nets -of_objects [get_pins [lmap pad $tx_pads {string cat $pad /c2p}]]]

# The transmit clock pad leaves the pad net until the tree stands.
set tx_clock_pin [$block findITerm u_pad_tx_clk/c2p]
$tx_clock_pin disconnect

# ------------------------------------------------------------------------------
# Core reset synchronizer
# ------------------------------------------------------------------------------
# Where the part times rst_n against the core clock, the flops of the core
# reset synchronizer stand in the first rows beside the rst_n pad, and the
# reset tree hangs them on its root buffer there, so that the release
# reaches them without the tree's repeaters.
if {$reset_sync_at_pad ne ""} {
  lassign [pin_centre [$block findITerm u_pad_rst_n/p2c]] pad_x pad_y
  set y [expr {[$core yMin] / double($dbu) + $reset_sync_pad_inset}]
  set x $pad_x
  set names [lsort [lmap inst [$block getInsts] {
    expr {[string match "${reset_sync_at_pad}*" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 1.0}]
    puts [format "cts: %-50s beside the rst_n pad" [$inst getName]]
  }
  if {![llength $names]} {
    error "cts: no instance matches $reset_sync_at_pad"
  }
}

# ------------------------------------------------------------------------------
# CORE_CLK trunk
# ------------------------------------------------------------------------------
# The trunk runs from the pad east to the west strip of the core, north past
# the south macro row and east to the core centre, on buffers placed at even
# steps along that path. The tree's root buffer stands at the pad pin.
set pad_pin [$block findITerm u_pad_core_clk/p2c]
lassign [pin_centre $pad_pin] start_x start_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set strip_x  [expr {[$core xMin] / double($dbu) + $trunk_strip_inset}]
set path [list $start_x $start_y $strip_x $start_y $strip_x $centre_y $centre_x $centre_y]

proc path_point {path distance} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

set path_length 0.0
for {set i 2} {$i < [llength $path]} {incr i 2} {
  set path_length [expr {$path_length + abs([lindex $path $i] - [lindex $path $i-2]) + abs([lindex $path $i+1] - [lindex $path $i-1])}]
}

set distances {}
for {set d $trunk_step} {$d < $path_length - $trunk_step / 2} {set d [expr {$d + $trunk_step}]} {
  lappend distances $d
}
lappend distances $path_length

# Buffers go in from the far end, each right behind the pad, so every new one
# drives the ones placed before it.
set trunk_cells {}
set index [llength $distances]
foreach distance [lreverse $distances] {
  incr index -1
  lassign [path_point $path $distance] x y
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [[$pad_pin getNet] getName] \
    -location [list $x $y] -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index]
  lappend trunk_cells [get_name $buffer]
  puts [format "cts: trunk buffer %d at %.1f %.1f" $index $x $y]
}
set_dont_touch [get_cells $trunk_cells]
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Every clock is built from its pad. The trunk is dont_touch, so the CORE_CLK
# tree starts at its end and balances the gated branches against the rest.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $trunk_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# ------------------------------------------------------------------------------
# Clock buffers in regions
# ------------------------------------------------------------------------------
# A clock buffer whose loads lie mostly in one placement region moves to the
# middle of them and joins that region, because the legalizer keeps every
# cell that is not a member out of it. Parents follow their children.
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend groups [[$iterm getInst] getGroup]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    set counts {}
    foreach group $groups {
      if {$group ne "NULL"} {
        dict incr counts $group
      }
    }
    if {![dict size $counts]} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {2 * [dict get $counts $best] >= $loads} {
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      $best addInst $inst
      set moved 1
    }
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree reaches the SRAM clock pins ahead of the registers. Each pin that
# leads the registers' median arrival by more than the tolerance gets a
# buffer in front of it, up to three.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}
}

estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock"] {
  set sink [$block findInst [get_name [get_cells -of_objects $pin]]]
  set arrival [clock_arrival $pin]
  if {![[$sink getMaster] isBlock] && $arrival ne ""} {
    lappend arrivals $arrival
  }
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set arrival [clock_arrival $pin]
    for {set count 0} {$arrival ne "" && $arrival < $median - $cts_macro_tolerance && $count < 3} {incr count} {
      insert_buffer -buffer_cell $cts_macro_buffer -load_pins [list [get_full_name $pin]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay_net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin]
    }
    if {$arrival ne ""} {
      puts [format "cts: %s clock at %.3f ns after %d buffers, registers' median %.3f ns" [get_full_name $pin] $arrival $count $median]
    }
  }
}

# ------------------------------------------------------------------------------
# Forwarded clock branch
# ------------------------------------------------------------------------------
# The transmit flops move onto a buffer of their own beside the pads, which
# also drives the transmit clock pad, so that the pad and the flops see the
# same edge. It hangs some levels above their leaf, because the pad's load
# slows it down.
set parent_net [[[lindex $tx_flops 0] findITerm CLK] getNet]
for {set level 0} {$level < $tx_branch_levels} {incr level} {
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent_net [[$driver findITerm A] getNet]
}

lassign [pin_centre $tx_clock_pin] pad_x pad_y
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $tx_branch_buffer] tx_clock_branch]
$branch setLocation [expr {round(([$core xMax] / double($dbu) - $tx_flop_inset) * $dbu)}] [expr {round($pad_y * $dbu)}]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block tx_clock_branch_net]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $parent_net
[$branch findITerm X] connect $branch_net
foreach flop $tx_flops {
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $branch_net
}
$tx_clock_pin connect $branch_net

# Where the part asks for it, the branch moves to the tree net whose arrival
# at the transmit flops comes nearest the median arrival of the other
# registers. The transmit flops are otherwise the clock's earliest or latest
# registers, and so set its skew. Candidates are ranked by the arrival at
# their load nearest the branch plus the branch's own delay, and the best few
# are tried with the branch on them.
# behind_clock_gate: whether a clock net is fed through a clock gate, found
# by walking up its buffers and inverters
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  error "cts: no clock root above [$net getName]"
}

proc tx_arrival {} {
  clock_arrival [get_pins [lindex $::tx_clock_pins 0]]
}

if {$tx_branch_tap eq "aligned"} {
  estimate_parasitics -placement
  set tx_clock_pins [lmap flop $tx_flops {string cat [$flop getName] /CLK}]
  set others {}
  foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock"] {
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && [get_full_name $pin] ni $tx_clock_pins} {
      lappend others $arrival
    }
  }
  set others [lsort -real $others]
  set target [lindex $others [expr {[llength $others] / 2}]]
  set first_net [[$branch findITerm A] getNet]
  set first_arrival [tx_arrival]
  set branch_delay [expr {$first_arrival - [clock_arrival [get_pins tx_clock_branch/A]]}]
  lassign [$branch getLocation] branch_x branch_y

  # Candidates drive a clock net of CORE_CLK that reaches within the tap reach
  # of the branch and has room for one more load under the fanout limit.
  # Where the part asks for it, a net behind a clock gate is no candidate,
  # since the transmit flops and TXCLK would then run only while the gate is
  # open.
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $branch_net || $net eq $first_net} {
      continue
    }
    if {$tx_tap_ungated && [behind_clock_gate $net]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
      continue
    }
    set nearest ""
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / double($dbu)}]
      if {$distance <= $tx_tap_reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $iterm]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set iterm [lindex $nearest 1]
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$arrival ne ""} {
      lappend candidates [list [expr {abs($arrival + $branch_delay - $target)}] $net]
    }
  }

  set best [list [expr {abs($first_arrival - $target)}] $first_net]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $tx_tap_trials-1] {
    set net [lindex $candidate 1]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([tx_arrival] - $target)}]
    if {$error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "cts: transmit branch moved from %s (%.3f ns) to %s (%.3f ns), other registers %.3f to %.3f ns, median %.3f ns" \
    [$first_net getName] $first_arrival [[lindex $best 1] getName] [tx_arrival] [lindex $others 0] [lindex $others end] $target]
}

set_dont_touch [get_cells tx_clock_branch]

# The tree's buffers that fed only the transmit flops now drive nothing, and
# so may their parents.
set removed_clock_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed_clock_buffers
      set found 1
    }
  }
}
puts "cts: $removed_clock_buffers clock buffers without loads removed"
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] reset_tree.tcl]
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------
# Port budgets and clock latencies follow the tree only once the constraints
# are read again with the tree marked as built. Hold waits for the repair
# stage, which loads both corners.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_latency > $build_dir/cts/clock_latency.rpt
puts [format "cts: worst hold slack %.3f ns, tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]

# Skew of the core clock's registers against the part's aim, from placement
# estimates at the slow corner
if {$cts_skew_aim ne "none"} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock"] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts [format "cts: CORE_CLK skew %.3f ns (%.3f to %.3f ns over %d registers), aim %.3f ns, %s" \
    $skew [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $cts_skew_aim \
    [expr {$skew <= $cts_skew_aim ? "met" : "missed"}]]
}
