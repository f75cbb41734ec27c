# ==============================================================================
# reset_reroute.tcl : metal-only ECO of the flagged reset branches
# ==============================================================================

source [file join [file dirname [info script]] layout.tcl]
source $::env(PNR_ECO_HOOK)

set eco_dir $::env(ECO_DIR)
open_layout $::env(ECO_START_DB) $eco_dir
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Flagged nets
# ------------------------------------------------------------------------------
# The router's report on the release database names the nets ahead of set and
# reset pins that switching neighbours could flip. Only nets with routed
# wires can change in a metal-only ECO. A port net ends on its bond pad and
# the pad's own pin, so it has none.
set victims {}
set report [open $::env(ECO_START_REPORT)]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  set name [lindex $line 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the report names $name, which the database lacks"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    puts "eco: $name has no routed wire and stays as it is"
    continue
  }
  lappend victims $net
}
close $report

# ------------------------------------------------------------------------------
# Shortest ways past the macro rows
# ------------------------------------------------------------------------------
# The macros take Metal1 to Metal4 and leave Metal5 to horizontal straps, so
# no wire crosses a macro upright. A way that crosses a row bends through the
# nearest gap between its macros or past the row's end.
set core [$block getCoreArea]
set core_left  [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Each row: its lowest and highest edge and the free stretches beside its
# macros, west to east
set macro_rows {}
foreach box [lsort -real -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set row_index -1
  foreach row $macro_rows {
    incr row_index
    lassign $row row_low row_high
    if {$y0 < $row_high && $y1 > $row_low} {
      lset macro_rows $row_index [list [expr {min($row_low, $y0)}] [expr {max($row_high, $y1)}] \
        [concat [lindex $row 2] [list $box]]]
      set box ""
      break
    }
  }
  if {$box ne ""} {
    lappend macro_rows [list $y0 $y1 [list $box]]
  }
}
set rows {}
foreach row $macro_rows {
  lassign $row row_low row_high boxes
  set gaps {}
  set left $core_left
  foreach box [lsort -real -index 0 $boxes] {
    if {[lindex $box 0] > $left} {
      lappend gaps [list $left [lindex $box 0]]
    }
    set left [expr {max($left, [lindex $box 2])}]
  }
  if {$core_right > $left} {
    lappend gaps [list $left $core_right]
  }
  lappend rows [list $row_low $row_high $gaps]
}

proc way_length {a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  set west [expr {min($ax, $bx)}]
  set east [expr {max($ax, $bx)}]
  foreach row $::rows {
    lassign $row row_low row_high gaps
    if {min($ay, $by) > $row_low || max($ay, $by) < $row_high} {
      continue
    }
    set detour ""
    foreach gap $gaps {
      lassign $gap left right
      set distance [expr {max(0.0, max($left - $east, $west - $right))}]
      if {$detour eq "" || $distance < $detour} {
        set detour $distance
      }
    }
    set length [expr {$length + 2.0 * $detour}]
  }
  return $length
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
# Each flagged net is routed again with a length limit just above its
# shortest way, ahead of the other nets, which give way to it. The nets
# around it are moved by the router where they stand in that way.
set eco_way_margin 1.3

# The core clock's nets run on Metal5 along the edges of the south banks.
# Kept to Metal2 to Metal4, the rerouted nets leave them their neighbours
# and their arrival times.
set eco_layers Metal2-Metal4

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set victim_names {}
foreach net $victims {
  set name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_point $iterm]
    } else {
      lappend loads [pin_point $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "eco: $name has no driver or no load among its cells"
  }
  set way 0.0
  foreach load $loads {
    set way [expr {$way + [way_length $driver $load]}]
  }
  set limit [expr {ceil($way * $eco_way_margin)}]
  puts [format "eco: %s, %.1f um of wire, shortest way %.1f um, limit %.0f um" \
    $name [expr {[[$net getWire] getLength] / $dbu}] $way $limit]
  keep_short $name $limit $eco_layers
  odb::dbWire_destroy [$net getWire]
  lappend victim_names $name
}
global_route -end_incremental

detailed_route \
  -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration \
  {*}[route_first_options $victim_names]

set report [open $eco_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
foreach name $victim_names {
  set net [$block findNet $name]
  puts [format "eco: %s now has %.1f um of wire" $name [expr {[[$net getWire] getLength] / $dbu}]]
}

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: cells were added, moved or changed: [lrange $changed 0 9]"
}
if {$violations > 0 || $antennas > 0} {
  error "eco: the reroute left $violations router and $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------
set final_dir $eco_dir/final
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
