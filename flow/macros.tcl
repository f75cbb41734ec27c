# ==============================================================================
# macros.tcl : SRAM rows along the data flow
# ==============================================================================
# Sourced by floorplan.tcl once the die exists. The north row faces its pins
# south and the south row north, so every macro faces the engines between them.
# The north row is fixed, and the south row takes the banks that are left.

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------
set macro_by_slot [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $capture_master} {
    if {[dict exists $macro_by_slot capture]} {
      error "macros: more than one $capture_master"
    }
    dict set macro_by_slot capture $inst
  } elseif {$master eq $bank_master} {
    if {![regexp $bank_index_regexp [$inst getName] -> index]} {
      error "macros: no bank index in [$inst getName]"
    }
    dict set macro_by_slot $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: [$inst getName] of $master has no place in the plan"
  }
}

# The banks that the north row leaves go south, highest index to the west
set bank_count [expr {[dict size $macro_by_slot] - [dict exists $macro_by_slot capture]}]
if {$bank_count < $bank_count_min || $bank_count > $bank_count_max} {
  error "macros: $bank_count banks, the rows hold $bank_count_min to $bank_count_max"
}
set south_row {}
for {set index [expr {$bank_count - 1}]} {$index >= 0} {incr index -1} {
  if {$index ni $north_row} {
    lappend south_row $index
  }
}
foreach slot [concat $north_row $south_row] {
  if {![dict exists $macro_by_slot $slot]} {
    error "macros: nothing found for slot $slot"
  }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# place_row: macros side by side, the row centred on the core. Edge is the
# y of the row's top (north) or bottom (south) edge. Widths and gaps are
# rounded up to the site grid, so no gap falls below the spacing.
proc place_row {slots orientation edge side} {
  global macro_by_slot macro_spacing core_llx core_width site_width row_height
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {ceil($macro_spacing / $site_width - 1e-6) * $site_width}]

  set row_width [expr {-$gap}]
  foreach slot $slots {
    set master [[dict get $macro_by_slot $slot] getMaster]
    set row_width [expr {$row_width + ceil([$master getWidth] / double($dbu) / $site_width - 1e-6) * $site_width + $gap}]
  }

  set x [expr {$core_llx + floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
  foreach slot $slots {
    set inst   [dict get $macro_by_slot $slot]
    set width  [expr {ceil([[$inst getMaster] getWidth] / double($dbu) / $site_width - 1e-6) * $site_width}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$side eq "north" ? $edge - $height : $edge}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y_grid [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y_grid] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-8s %-40s %s at %.2f %.2f" $slot [$inst getName] $orientation $x $y_grid]
    set x [expr {$x + $width + $gap}]
  }
}

place_row $north_row $north_orientation [expr {$core_ury - $north_band}] north
place_row $south_row $south_orientation [expr {$core_lly + $south_band}] south

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
# The rows are cut around each macro. A halo of half the macro spacing leaves
# the channels between macros free of cells for the routes into them.
# Slivers of row left between a halo and the core edge are dropped as well.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------
# Every macro must lie inside the core, on the manufacturing grid and clear of
# the others, or the stage fails here rather than in a later check.
set core_box [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set placed {}
foreach slot [dict keys $macro_by_slot] {
  set inst [dict get $macro_by_slot $slot]
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
