# ==============================================================================
# spares.tcl : spare-cell clusters after global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

if {!$place_spares} {
  error "spares: place_spares is off for this part"
}

open_stage global_place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Boxes {x0 y0 x1 y1} in um that no cluster may touch: each macro with its
# halo and a clearance, the north lane band, and the transmit delay chains
# beside the east pads, which the chain stage places after the clock tree.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo_x - $spare_clearance}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo_y - $spare_clearance}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo_x + $spare_clearance}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo_y + $spare_clearance}]]
}

lappend keepouts [list $core_llx [expr {$core_ury - $north_band - $spare_clearance}] $core_urx $core_ury]

set tx_low  1e12
set tx_high -1e12
foreach inst [$block getInsts] {
  if {[string match u_pad_tx_* [$inst getName]] && [[$inst getMaster] isPad]} {
    set box [$inst getBBox]
    set tx_low  [expr {min($tx_low, [$box yMin] / double($dbu))}]
    set tx_high [expr {max($tx_high, [$box yMax] / double($dbu))}]
  }
}
if {$tx_low > $tx_high} {
  error "spares: no transmit pads found"
}
lappend keepouts [list [expr {$core_urx - $spare_tx_keepout}] [expr {$tx_low - $spare_clearance}] \
  $core_urx [expr {$tx_high + $spare_clearance}]]

# clear: a cluster centred at x y, of half size spare_cluster_half, touches no
# keep-out, stays inside the core and keeps its distance from the clusters
# placed so far
proc clear {x y {separate 1}} {
  global keepouts spare_cluster_half spare_min_separation centres
  global core_llx core_lly core_urx core_ury
  set half $spare_cluster_half
  if {$x - $half < $core_llx || $x + $half > $core_urx || $y - $half < $core_lly || $y + $half > $core_ury} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
      return 0
    }
  }
  foreach centre [expr {$separate ? $centres : {}}] {
    lassign $centre cx cy
    if {abs($x - $cx) < $spare_min_separation && abs($y - $cy) < $spare_min_separation} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
# Clusters near the control units come first, because functional fixes land
# there. Synthesis keeps the names of a unit's registers only, and the
# placer may put part of their next-state logic well away from them (the
# profile sequencer's registers sit in the south band, its step select above
# the south macro row). A unit's clusters therefore go in turn to the centre
# of its registers and to the centre of the gates that drive their D pins
# from farther than spare_logic_reach, each at the first clear offset from
# it. The grid then fills the rest of the standard-cell area.
proc mean_place {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] [llength $insts]]
}

proc unit_centres {prefix} {
  global spare_logic_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    return {}
  }
  set centres [list [mean_place $registers]]
  lassign [lindex $centres 0] centre_x centre_y

  set logic {}
  foreach inst $registers {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} {
        continue
      }
      lassign [$driver getLocation] x y
      if {abs($x / double($dbu) - $centre_x) + abs($y / double($dbu) - $centre_y) > $spare_logic_reach} {
        lappend logic $driver
      }
    }
  }
  if {[llength $logic]} {
    lappend centres [mean_place [lsort -unique $logic]]
  }
  return $centres
}

# Offsets from an anchor in the order tried: nearest first
set offsets {}
set steps [expr {int($spare_search_reach / $spare_search_step)}]
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$j * $spare_search_step}] [expr {$i * $spare_search_step}]]
  }
}
set offsets [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $offsets]]]

set centres {}
set labels  {}

foreach {prefix count} $spare_unit_clusters {
  set anchors [unit_centres $prefix]
  if {[llength $anchors] == 0} {
    error "spares: no placed cell of $prefix"
  }
  set unit [lindex [split [string trimright $prefix .] .] end]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $anchors [expr {$index % [llength $anchors]}]] anchor_x anchor_y cells
    set found 0
    foreach offset $offsets {
      lassign $offset rank dx dy
      set x [expr {$anchor_x + $dx}]
      set y [expr {$anchor_y + $dy}]
      if {[clear $x $y]} {
        lappend centres [list $x $y]
        lappend labels $unit
        set found 1
        break
      }
    }
    if {!$found} {
      error "spares: no clear place near $unit at [format {%.1f %.1f} $anchor_x $anchor_y]"
    }
    puts [format "spares: %-14s cluster near %.1f %.1f, the centre of %d cells" $unit $anchor_x $anchor_y $cells]
  }
}

set columns [expr {int(($core_urx - $core_llx) / $spare_grid_pitch)}]
set rows    [expr {int(($core_ury - $core_lly) / $spare_grid_pitch)}]
set grid_x0 [expr {($core_llx + $core_urx - ($columns - 1) * $spare_grid_pitch) / 2.0}]
set grid_y0 [expr {($core_lly + $core_ury - ($rows - 1) * $spare_grid_pitch) / 2.0}]
set grid_count 0
set crowded {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$grid_x0 + $column * $spare_grid_pitch}]
    set y [expr {$grid_y0 + $row * $spare_grid_pitch}]
    if {[clear $x $y]} {
      lappend centres [list $x $y]
      lappend labels grid
      incr grid_count
    } elseif {[clear $x $y 0]} {
      lappend crowded [list $x $y]
    }
  }
}
puts "spares: grid of $columns x $rows at $spare_grid_pitch um pitch, $grid_count clusters clear"

# Where the part holds a cluster count, grid points that only a unit cluster
# crowds move to the nearest clear place, in grid order, until the count is
# reached, so the count does not follow the units' placement.
foreach point $crowded {
  if {$spare_cluster_count eq "" || [llength $centres] >= $spare_cluster_count} {
    break
  }
  lassign $point x y
  foreach offset $offsets {
    lassign $offset rank dx dy
    if {[clear [expr {$x + $dx}] [expr {$y + $dy}]]} {
      lappend centres [list [expr {$x + $dx}] [expr {$y + $dy}]]
      lappend labels grid
      incr grid_count
      puts [format "spares: grid point %.1f %.1f moved by %.1f %.1f, clear of the unit clusters" $x $y $dx $dy]
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Cells go in rows of spare_row_width um about the centre; detailed placement
# makes them legal. A cluster inside a placement region joins its group, since
# the legalizer keeps other cells out of a region.
proc group_at {x y} {
  global dbu
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name in the library"
  }
  return $found
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set low_master  [master sg13g2_tielo]
set high_master [master sg13g2_tiehi]

set total_gates 0
set total_flops 0
set total_ties  0
set table {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] centre_x centre_y
  set cluster [format "c%02d" $index]
  set group [group_at $centre_x $centre_y]

  # Spare cells, each with the pins that take a tie
  set cells {}
  foreach {cell count} $spare_gates {
    set kind [regsub {^sg13g2_(.*)_\d+$} $cell {\1}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [master $cell] spare_${cluster}_${kind}_$i]
      lappend cells $inst
      incr total_gates
    }
  }
  set flop_kind [regsub {^sg13g2_(.*)_\d+$} $spare_flop {\1}]
  set flop [odb::dbInst_create $block [master $spare_flop] spare_${cluster}_${flop_kind}_0]
  lappend cells $flop
  incr total_flops

  # Low pins: the flop's clock, data, scan data and scan enable, then every
  # gate input. RESET_B alone is tied high.
  set low_pins {}
  foreach pin {CLK D SCD SCE} {
    lappend low_pins [$flop findITerm $pin]
  }
  foreach inst [lrange $cells 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }

  set ties {}
  set tie_nets {}
  set tie 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $tie_max_fanout} {
    set name spare_${cluster}_tielo_$tie
    set inst [odb::dbInst_create $block $low_master $name]
    set net  [odb::dbNet_create $block spare_${cluster}_lo_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $tie_max_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $inst
    lappend tie_nets $net
    incr tie
  }
  set inst [odb::dbInst_create $block $high_master spare_${cluster}_tiehi_0]
  set net  [odb::dbNet_create $block spare_${cluster}_hi_0]
  [$inst findITerm L_HI] connect $net
  [$flop findITerm RESET_B] connect $net
  lappend ties $inst
  lappend tie_nets $net
  incr total_ties [llength $ties]

  # Gates, ties and tie nets are kept from every repair. The flop is left
  # free, since the tree builder stops on a dont_touch flop.
  foreach object [concat [lrange $cells 0 end-1] $ties $tie_nets] {
    $object setDoNotTouch 1
  }

  # Rows about the centre
  set all [concat $cells $ties]
  set width 0.0
  foreach inst $all {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set row_count [expr {int(ceil($width / $spare_row_width))}]
  set x [expr {$centre_x - $spare_row_width / 2.0}]
  set y [expr {$centre_y - $row_count * $row_height / 2.0}]
  foreach inst $all {
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $cell_width > $centre_x + $spare_row_width / 2.0 + 1e-6} {
      set x [expr {$centre_x - $spare_row_width / 2.0}]
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set x [expr {$x + $cell_width}]
  }

  set label [lindex $labels $index]
  lappend table [format "spares: %s %-14s %8.1f %8.1f %2d cells %s" $cluster $label $centre_x $centre_y \
    [llength $all] [expr {$group eq "NULL" ? "" : "in region [$group getName]"}]]
}

foreach line $table {
  puts $line
}
puts "spares: [llength $centres] clusters, $total_gates gates, $total_flops flops, $total_ties ties"
if {[llength $centres] < $spare_cluster_min} {
  error "spares: [llength $centres] clusters, fewer than $spare_cluster_min"
}

save_stage spares
write_verilog $build_dir/spares/$::env(TOP).v
report_stage spares
