# ==============================================================================
# tx_delay.tcl : delay chain between transmit flops and pads
# ==============================================================================
# Run once for each step and corner (TX_DELAY_STEP, TX_DELAY_CORNER). A
# forwarded clock mixes corners when both are loaded, so every session loads
# one corner alone.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

set step   $::env(TX_DELAY_STEP)
set corner $::env(TX_DELAY_CORNER)
set stage_dir $build_dir/tx_delay
file mkdir $stage_dir

if {$corner eq "fast"} {
  read_liberty $::env(STD_LIB_FAST)
  read_liberty $::env(IO_LIB_FAST)
  foreach lib $::env(SRAM_LIBS_FAST) {
    read_liberty $lib
  }
} else {
  read_timing_views
}
read_db [expr {$step eq "check" ? "$stage_dir/tx_delay.odb" : "$build_dir/cts/cts.odb"}]
source_tool_hook
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ports {tx_data[0] tx_data[1] tx_data[2] tx_frame}
set pads  {u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_frame}

proc port_slack {port delay} {
  set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
  if {![llength $path]} {
    error "tx_delay: no $delay path to $port"
  }
  get_property $path slack
}

# add_chain: cells of one kind ahead of the pad driver, in a row from the flop
# towards the core edge, after the first cells of the row
proc add_chain {pad master count first} {
  global dbu block drivers
  set flop [$block findInst [chain_flop $pad]]
  set width [[[ord::get_db] findMaster $master] getWidth]
  lassign [$flop getLocation] x y
  set x [expr {$x + [[$flop getMaster] getWidth]}]
  set cells {}
  for {set i $first} {$i < $first + $count} {incr i} {
    set name ${pad}_delay_$i
    set cell [insert_buffer -buffer_cell $master -load_pins [list $drivers($pad)/A] \
      -location [list [expr {($x + $i * $width) / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    lappend cells [get_name $cell]
  }
  return $cells
}

# add_driver: the flop beside its pad and a buffer that drives the pad, so
# that every chain sees the same load and the pad a sharp edge
proc add_driver {pad} {
  global dbu block core tx_flop_inset tx_pad_driver drivers
  set pad_pin [$block findITerm $pad/c2p]
  set flop [$block findInst [chain_flop $pad]]
  set pad_y [expr {([[$pad_pin getBBox] yMin] + [[$pad_pin getBBox] yMax]) / 2}]
  set x [expr {[$core xMax] - round($tx_flop_inset * $dbu)}]
  $flop setLocation $x $pad_y
  unset_dont_touch [get_nets [[$pad_pin getNet] getName]]
  set driver [insert_buffer -buffer_cell $tx_pad_driver -load_pins [list $pad/c2p] \
    -location [list [expr {([$core xMax] - 10 * $dbu) / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
    -buffer_name ${pad}_driver -net_name ${pad}_driver_net]
  set drivers($pad) [get_name $driver]
  return $drivers($pad)
}

proc chain_flop {pad} {
  set net [[[ord::get_db_block] findITerm $pad/c2p] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[[$driver getMaster] isSequential]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# ------------------------------------------------------------------------------
# Probe
# ------------------------------------------------------------------------------
# The slack without a chain and the delay of one chain cell and of one trim
# cell, read at the pads from a trial chain of a few cells of each kind.
if {$step eq "probe"} {
  set delay [expr {$corner eq "fast" ? "min" : "max"}]
  foreach pad $pads {
    add_driver $pad
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
  foreach port $ports {
    dict set slacks $port base [port_slack $port $delay]
  }
  foreach pad $pads {
    add_chain $pad $tx_chain_cell $tx_probe_cells 0
  }
  estimate_parasitics -placement
  foreach port $ports {
    dict set slacks $port chain [port_slack $port $delay]
  }
  foreach pad $pads {
    add_chain $pad $tx_trim_cell $tx_probe_cells $tx_probe_cells
  }
  estimate_parasitics -placement
  foreach port $ports {
    dict set slacks $port trim [port_slack $port $delay]
  }

  # A part may add a third, finer kind, whose steps fall between the others'.
  if {$tx_fine_cell ne ""} {
    foreach pad $pads {
      add_chain $pad $tx_fine_cell $tx_probe_cells [expr {2 * $tx_probe_cells}]
    }
    estimate_parasitics -placement
  }
  set probe [open $stage_dir/probe_$corner.txt w]
  foreach port $ports {
    set base [dict get $slacks $port base]
    set chain [dict get $slacks $port chain]
    set trim [dict get $slacks $port trim]
    set cell_delay [expr {abs($chain - $base) / $tx_probe_cells}]
    set trim_delay [expr {abs($trim - $chain) / $tx_probe_cells}]
    set line [list $port $base $cell_delay $trim_delay]
    set text [format "tx_delay: %-12s %s slack %.3f ns without chain, %.3f ns a cell, %.3f ns a trim cell" \
      $port $delay $base $cell_delay $trim_delay]
    if {$tx_fine_cell ne ""} {
      set fine_delay [expr {abs([port_slack $port $delay] - $trim) / $tx_probe_cells}]
      lappend line $fine_delay
      append text [format ", %.3f ns a fine cell" $fine_delay]
    }
    puts $probe $line
    puts "$text at $corner"
  }
  close $probe
}

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------
# Each chain takes the count of chain and trim cells for which the smaller of
# the hold margin at the fast corner and the setup margin at the slow corner
# is largest, each with the part's offset from the placement estimate to
# sign-off's extraction.
if {$step eq "build"} {
  foreach corner_name {slow fast} {
    set probe [open $stage_dir/probe_$corner_name.txt]
    foreach line [split [string trim [read $probe]] \n] {
      dict set probes $corner_name [lindex $line 0] [lrange $line 1 end]
    }
    close $probe
  }

  set chain_cells {}
  set max_fines [expr {$tx_fine_cell eq "" ? 0 : $tx_probe_cells}]
  foreach port $ports pad $pads {
    lassign [dict get $probes slow $port] setup_slow cell_slow trim_slow fine_slow
    lassign [dict get $probes fast $port] hold_fast cell_fast trim_fast fine_fast
    set best {}
    for {set cells 0} {$cells <= $tx_max_cells} {incr cells} {
      for {set trims 0} {$trims <= $tx_probe_cells} {incr trims} {
        for {set fines 0} {$fines <= $max_fines} {incr fines} {
          set hold_margin  [expr {$hold_fast + $cells * $cell_fast + $trims * $trim_fast}]
          set setup_margin [expr {$setup_slow - $cells * $cell_slow - $trims * $trim_slow}]
          if {$fines} {
            set hold_margin  [expr {$hold_margin + $fines * $fine_fast}]
            set setup_margin [expr {$setup_margin - $fines * $fine_slow}]
          }
          set margin [expr {min($hold_margin + $tx_hold_offset, $setup_margin + $tx_setup_offset)}]
          if {![llength $best] || $margin > [lindex $best 0]} {
            set best [list $margin $cells $trims $fines $hold_margin $setup_margin]
          }
        }
      }
    }
    lassign $best margin cells trims fines hold_margin setup_margin
    if {$margin < $tx_min_margin} {
      error [format "tx_delay: %s has no chain with %.2f ns on both sides (best %d, %d and %d cells: hold %.3f, setup %.3f)" \
        $port $tx_min_margin $cells $trims $fines $hold_margin $setup_margin]
    }
    set fast_delay [expr {$cells * $cell_fast + $trims * $trim_fast + ($fines ? $fines * $fine_fast : 0)}]
    set slow_delay [expr {$cells * $cell_slow + $trims * $trim_slow + ($fines ? $fines * $fine_slow : 0)}]
    puts [format "tx_delay: %-12s %d and %d trim cells%s, %.2f ns fast, %.2f ns slow, expected hold %.3f ns fast, setup %.3f ns slow" \
      $port $cells $trims [expr {$max_fines ? ", $fines fine cells" : ""}] $fast_delay $slow_delay $hold_margin $setup_margin]
    set chain_cells [concat $chain_cells [add_driver $pad] [add_chain $pad $tx_chain_cell $cells 0] \
      [add_chain $pad $tx_trim_cell $trims $cells]]
    if {$fines} {
      set chain_cells [concat $chain_cells [add_chain $pad $tx_fine_cell $fines [expr {$cells + $trims}]]]
    }
  }
  join_regions
  detailed_placement
  check_placement -verbose

  # Repair must leave the flops, the chains and their nets as they are.
  set keep [get_cells $chain_cells]
  foreach pad $pads {
    lappend keep [get_cells [chain_flop $pad]]
  }
  set_dont_touch $keep
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep -filter "direction == output"]]

  estimate_parasitics -placement
  write_db $stage_dir/tx_delay.odb
  write_def $stage_dir/tx_delay.def
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# The data must land inside the window after the TXCLK edge at the pins.
if {$step eq "check"} {
  estimate_parasitics -placement
  set report [open $stage_dir/window_$corner.rpt w]
  foreach port $ports {
    set hold  [port_slack $port min]
    set setup [port_slack $port max]
    set line [format "tx_delay: %-12s %s hold slack %.3f ns, setup slack %.3f ns" $port $corner $hold $setup]
    puts $line
    puts $report $line
    if {$hold < 0 || $setup < 0} {
      close $report
      error "tx_delay: $port misses its window at the $corner corner"
    }
  }
  report_checks -path_delay min_max -through [get_pins u_pad_tx_data_0/c2p] -format full_clock_expanded >> $stage_dir/window_$corner.rpt
  close $report
}
