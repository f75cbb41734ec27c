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
