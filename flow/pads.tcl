# ==============================================================================
# pads.tcl : pad ring from the pad table
# ==============================================================================
# Sourced by floorplan.tcl once the die exists.

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites \
  -horizontal_site pad_site \
  -vertical_site pad_site \
  -corner_site pad_corner_site \
  -offset $io_offset

# ------------------------------------------------------------------------------
# Pad positions
# ------------------------------------------------------------------------------
# place_edge: pads of one edge along its row. The offset counts from the die
# edge, west to east or south to north.
proc place_edge {row names edge_length} {
  global io_offset corner_size pad_min_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[lsearch -exact $names *] < 0} {
    set spread {*}
    foreach name $names {
      lappend spread $name *
    }
    set names $spread
  }

  set start [expr {$io_offset + $corner_size}]
  set free  [expr {$edge_length - 2 * $start - [edge_need $names]}]
  if {$free < 0} {
    error "pads: the $row row is [format %.1f [expr {-$free}]] um short"
  }
  set share [expr {$free / [llength [lsearch -all -exact $names *]]}]

  set offset [expr {$start + $pad_min_gap}]
  foreach name $names {
    if {$name eq "*"} {
      set offset [expr {$offset + $share}]
      continue
    }
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst eq "NULL"} {
      error "pads: no instance u_pad_$name for the $row row"
    }
    place_pad -row $row -location [expr {round($offset)}] u_pad_$name
    set offset [expr {round($offset) + [[$inst getMaster] getWidth] / double($dbu) + $pad_min_gap}]
  }
}

place_edge IO_NORTH $pads_north $die_width
place_edge IO_SOUTH $pads_south $die_width
place_edge IO_EAST  $pads_east  $die_height
place_edge IO_WEST  $pads_west  $die_height

# Every pad of the netlist must be in the table.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} && ![$inst isPlaced]} {
    error "pads: [$inst getName] is not in the pad table"
  }
}

# ------------------------------------------------------------------------------
# Corners, fillers and supply nets
# ------------------------------------------------------------------------------
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}

# The pad supply pins join the chip's nets before the ring is joined by
# abutment, so that the ring carries VDD and VSS and not nets of its own.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
remove_io_rows
