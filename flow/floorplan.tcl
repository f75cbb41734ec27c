# ==============================================================================
# floorplan.tcl : die, core, rows, pad ring and macro rows
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Shared tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole chip. Its loads are
# split into groups of at most tie_max_fanout, taken in order of register bit
# or macro pin position, so that each group lies close together, and a group
# never spans two modules or two macros. The tie cells stay out of the
# placement regions and settle at the middle of their loads.
proc tie_sort_key {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [[$iterm getMTerm] getBBox]
    return [format "%s %d %d" [$inst getName] [$box xMin] [$box yMin]]
  }
  return "[$inst getName] [[$iterm getMTerm] getName]"
}

proc tie_module {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[$inst getName]."
  }
  return [string range [$inst getName] 0 [string last . [$inst getName]]]
}

set tie_count 0
set tied_pins 0
foreach {tie_master tie_pin tie_kind} {sg13g2_tiehi L_HI high sg13g2_tielo L_LO low} {
  set master [[ord::get_db] findMaster $tie_master]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net ne "NULL"} {
      if {[$net getBTermCount] > 0} {
        error "floorplan: tie net [$net getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [list [tie_module $iterm] [tie_sort_key $iterm] $iterm]
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  set group_module ""
  set group_size $tie_max_fanout
  foreach load [lsort -index 0 [lsort -dictionary -index 1 $loads]] {
    lassign $load module key iterm
    if {$module ne $group_module || $group_size == $tie_max_fanout} {
      set name [format "tie_%s_%d" $tie_kind $tie_count]
      set tie_inst [odb::dbInst_create $block $master $name]
      # A net may not share its name with an instance in a Verilog netlist.
      set tie_net  [odb::dbNet_create $block ${name}_net]
      [$tie_inst findITerm $tie_pin] connect $tie_net
      set group_module $module
      set group_size 0
      incr tie_count
    }
    $iterm connect $tie_net
    incr group_size
    incr tied_pins
  }
}
puts "floorplan: $tie_count tie cells for $tied_pins tied pins, at most $tie_max_fanout each"

# ------------------------------------------------------------------------------
# Area after scan replacement
# ------------------------------------------------------------------------------
# Each flop is counted at the area of its scan twin, found by name in the
# library, because the core is sized before the flops are swapped.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
# The width starts from the longer macro row with its margins, the height from
# the target utilization, and the aspect ratio then bounds both. The north row
# holds the capture memory and two banks, the south row the other banks.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set capture [[ord::get_db] findMaster $capture_master]
set bank    [[ord::get_db] findMaster $bank_master]
set capture_width  [expr {[$capture getWidth] / double($dbu)}]
set capture_height [expr {[$capture getHeight] / double($dbu)}]
set bank_width     [expr {[$bank getWidth] / double($dbu)}]
set bank_height    [expr {[$bank getHeight] / double($dbu)}]

set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    incr bank_count
  }
}

# Widths and gaps are counted on the site grid, as the rows are placed, and
# one site more allows for centring the row on the grid.
proc on_grid {length} {
  global site_width
  expr {ceil($length / $site_width - 1e-6) * $site_width}
}
set north_banks     [expr {[llength $north_row] - 1}]
set south_banks     [expr {$bank_count - $north_banks}]
set gap             [on_grid $macro_spacing]
set north_row_width [expr {[on_grid $capture_width] + $north_banks * ([on_grid $bank_width] + $gap)}]
set south_row_width [expr {$south_banks * [on_grid $bank_width] + ($south_banks - 1) * $gap}]
set row_width       [expr {max($north_row_width, $south_row_width) + $site_width}]
set stack_height    [expr {$north_band + $capture_height + $centre_min_height + $bank_height + $south_band}]

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [expr {max($core_min_width, $row_width + 2 * $macro_edge_margin)}]
set core_height [expr {max($core_area / $core_width, $stack_height)}]
if {$core_height > $max_aspect * $core_width} {
  set core_width  [expr {sqrt($core_area / $max_aspect)}]
  set core_height [expr {$max_aspect * $core_width}]
}
if {$core_width > $max_aspect * $core_height} {
  set core_height [expr {$core_width / $max_aspect}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A part whose outline is frozen keeps its core, whatever its netlist needs.
if {[llength $core_hold] == 2} {
  lassign $core_hold core_width core_height
  puts [format "floorplan: core held at %.2f x %.2f um, %.1f%% would be %.0f x %.0f um" \
    $core_width $core_height [expr {100 * $target_utilization}] \
    [expr {ceil(max($core_min_width, $row_width + 2 * $macro_edge_margin) / $site_width) * $site_width}] \
    [expr {($cell_area + $macro_area) / $target_utilization / max($core_min_width, $row_width + 2 * $macro_edge_margin)}]]
}

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------
# The die follows from the core and the pad ring, and grows where the pads of
# an edge need more room than the core gives them.
set corner_size [expr {[[[ord::get_db] findMaster $pad_corner] getWidth] / double($dbu)}]
set core_margin [expr {$io_offset + $pad_depth + $core_ring_space}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

proc edge_need {names} {
  global pad_min_gap
  set need $pad_min_gap
  foreach name $names {
    if {$name eq "*"} continue
    set master [[[ord::get_db_block] findInst u_pad_$name] getMaster]
    set need [expr {$need + [$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) + $pad_min_gap}]
  }
  return $need
}
set ring_inset [expr {2 * ($io_offset + $corner_size)}]
set die_width  [expr {max($die_width,  $ring_inset + max([edge_need $pads_north], [edge_need $pads_south]))}]
set die_height [expr {max($die_height, $ring_inset + max([edge_need $pads_east],  [edge_need $pads_west]))}]
set die_width  [expr {ceil($die_width)}]
set die_height [expr {ceil($die_height)}]

set core_llx [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_lly [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

puts [format "floorplan: %d cells, %d flops, cell area %.0f um2 after scan, macro area %.0f um2" \
  [llength [$block getInsts]] $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.0f x %.0f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Metal1 to Metal5 on the cell grid (0.48 um across, 0.42 um along the rows)
# to keep pin access regular and routing short.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Pads and macros
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]

set_routing_layers -signal $min_signal_layer-$max_signal_layer

save_stage floorplan
