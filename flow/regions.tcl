# ==============================================================================
# regions.tcl : placement regions along the data flow
# ==============================================================================
# Sourced by global_place.tcl, after scan replacement has rebuilt the flops
# and before the cells are placed. Each lane keeps its receiver,
# its buffer read side and its reset synchronizer in the north band beneath
# its own pads, so that each lane clock stays in its own part of the band.
# The deskew sits between the middle lanes, the control units and the ring in
# the south band, and the output units beside the transmit pads. Regions hold
# the flops that carry these names; their logic follows them.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# The south row's top and its east end, from the banks placed there
set south_row_top  $core_lly
set south_row_east $core_llx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    set south_row_top  [expr {max($south_row_top,  [$box yMax] / double($dbu))}]
    set south_row_east [expr {max($south_row_east, [$box xMax] / double($dbu))}]
  }
}

# region: an inclusive region of boxes {x0 y0 x1 y1} in um, clipped to the
# core, holding every instance whose name starts with one of the prefixes
proc region {name boxes prefixes} {
  global core_llx core_lly core_urx core_ury dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {round(max($x0, $core_llx) * $dbu)}]
    set y0 [expr {round(max($y0, $core_lly) * $dbu)}]
    set x1 [expr {round(min($x1, $core_urx) * $dbu)}]
    set y1 [expr {round(min($y1, $core_ury) * $dbu)}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "regions: nothing matches $name ($prefixes)"
  }
  puts [format "regions: %-10s %5d instances in %s" $name $count $boxes]
}

proc pad_span {names} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach name $names {
    set box [[[ord::get_db_block] findInst u_pad_$name] getBBox]
    set low  [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  return [list $low $high]
}

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------
set band_bottom [expr {$core_ury - $north_band + $macro_halo_y}]
set lane_edges {}
foreach lane {0 1 2 3} {
  lassign [pad_span [list rx${lane}_data_2 rx${lane}_data_1 rx${lane}_clk rx${lane}_data_0]] low high
  set x0 [expr {$low - $lane_region_margin}]
  set x1 [expr {$high + $lane_region_margin}]
  region lane$lane [list [list $x0 $band_bottom $x1 $core_ury]] \
    [list "u_core.u_link.g_lane\\\[$lane\\\]." "u_core.u_reset_sync_rx$lane."]
  lappend lane_edges $x0 $x1
}
region deskew [list [list [lindex $lane_edges 3] $band_bottom [lindex $lane_edges 4] $core_ury]] \
  [list u_core.u_link.u_deskew.]

# ------------------------------------------------------------------------------
# South band and south-east corner
# ------------------------------------------------------------------------------
# The output units take the column east of the south row. Where the row
# reaches further east than the column allows, the column overlaps the last
# bank and its units sit below and above that bank.
set south_band_top   [expr {$core_lly + $south_band - $macro_halo_y}]
set east_column_left [expr {min($south_row_east + $macro_halo_x, $core_urx - $output_region_min_width)}]
region control [list [list $core_llx $core_lly $east_column_left $south_band_top]] \
  [list u_core.u_ring_if. u_core.u_reg_file. u_core.u_echo_path.u_profile_seq. u_core.u_reset_sync_core. u_core.u_reset_sync_ring.]
region output [list [list $east_column_left $core_lly $core_urx [expr {$south_row_top + $output_region_rise}]]] \
  [list u_core.u_echo_path.u_tx_lane. u_core.u_echo_path.u_doppler. u_core.u_echo_path.u_echo_sum_]

# ------------------------------------------------------------------------------
# Logic fed by one lane alone
# ------------------------------------------------------------------------------
# Synthesis leaves combinational cells without their module's name, so only
# flops join a region by name. A gate whose whole fan-in comes from one
# lane's flops joins that lane's region, so the lanes' read multiplexers stay
# in the north band. Without this they land below the macro row and some 450
# nets cross the row twice. The other regions keep only their flops, because
# their logic fills more than the region holds.
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$master isCore]} {
    return 0
  }
  return [expr {![$master isSequential] && [$inst getGroup] eq "NULL"}]
}

array set gate_inputs {}
array set gate_label {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend drivers outside
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  set gate_inputs([$inst getId]) $drivers
  set gate_label([$inst getId]) {}
}

proc driver_labels {driver} {
  global gate_label
  if {$driver eq "outside"} {
    return outside
  }
  set id [$driver getId]
  if {[info exists gate_label($id)]} {
    return $gate_label($id)
  }
  set group [$driver getGroup]
  return [expr {$group eq "NULL" ? "outside" : [$group getName]}]
}

for {set pass 0} {$pass < 64} {incr pass} {
  set changed 0
  foreach id [array names gate_inputs] {
    set labels $gate_label($id)
    foreach driver $gate_inputs($id) {
      set labels [concat $labels [driver_labels $driver]]
    }
    set labels [lsort -unique $labels]
    if {$labels ne $gate_label($id)} {
      set gate_label($id) $labels
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set joined 0
foreach id [array names gate_label] {
  set labels $gate_label($id)
  if {[llength $labels] == 1 && [string match lane* $labels]} {
    [$block findGroup $labels] addInst [odb::dbInst_getInst $block $id]
    incr joined
  }
}
puts "regions: $joined gates joined the lane regions that feed them"

# ------------------------------------------------------------------------------
# Logic that feeds the link alone
# ------------------------------------------------------------------------------
# The deskew's strobes and the lanes' read controls mix several lanes, so the
# rule above leaves them free, and the placer pulls them below the north macro
# row. A gate whose whole fan-out ends at one lane's flops joins that lane, and
# one whose fan-out ends at several lanes or the deskew joins the deskew.
array set gate_loads {}
array set load_label {}
foreach id [array names gate_label] {
  set inst [odb::dbInst_getInst $block $id]
  if {[$inst getGroup] ne "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads outside
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  set gate_loads($id) $loads
  set load_label($id) {}
}

proc load_labels {load} {
  global load_label
  if {$load eq "outside"} {
    return outside
  }
  set id [$load getId]
  if {[info exists load_label($id)]} {
    return $load_label($id)
  }
  set group [$load getGroup]
  return [expr {$group eq "NULL" ? "outside" : [$group getName]}]
}

for {set pass 0} {$pass < 64} {incr pass} {
  set changed 0
  foreach id [array names gate_loads] {
    set labels $load_label($id)
    foreach load $gate_loads($id) {
      set labels [concat $labels [load_labels $load]]
    }
    set labels [lsort -unique $labels]
    if {$labels ne $load_label($id)} {
      set load_label($id) $labels
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set lane_joined 0
set deskew_joined 0
foreach id [array names load_label] {
  set labels $load_label($id)
  if {[llength $labels] == 0 || [lsearch -regexp $labels {^(lane\d|deskew)$}] < 0} {
    continue
  }
  if {[llength [lsearch -all -inline -regexp -not $labels {^(lane\d|deskew)$}]] > 0} {
    continue
  }
  set inst [odb::dbInst_getInst $block $id]
  if {[llength $labels] == 1} {
    [$block findGroup $labels] addInst $inst
    incr lane_joined
  } else {
    [$block findGroup deskew] addInst $inst
    incr deskew_joined
  }
}
puts "regions: $lane_joined gates joined the one region that they feed, $deskew_joined the deskew"
