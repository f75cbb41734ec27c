# ==============================================================================
# cts_scenes.tcl : timing scenes behind the clock tree
# ==============================================================================
# Every mode at the slow and the fast corner. The SRAMs' fast view is the
# kit's only one, at -55 C.

# Settings that only the place-and-route tool knows come from its hook file,
# which tools/ names in the environment.
proc source_tool_hook {} {
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    uplevel #0 [list source $::env(PNR_HOOK)]
  }
}

# Cells that the tree and the repairs add belong to no placement region, and
# the legalizer moves every cell that is not a member out of the regions.
# Each new cell that stands inside a region joins it before legalizing, so
# that it stays beside the cells it serves.
proc join_regions {} {
  set boxes {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

proc open_scenes {stage} {
  set slow [concat $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
  set fast [concat $::env(STD_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)]
  foreach lib [concat $slow $fast] {
    read_liberty $lib
  }
  read_db $::build_dir/$stage/$stage.odb
  source_tool_hook

  set ::clock_tree_built 1
  set modes {}
  foreach sdc $::env(MODE_SDC_FILES) {
    set mode [regsub {^.*_(\w+)\.sdc$} $sdc {\1}]
    read_sdc -mode $mode $sdc
    lappend modes $mode
  }
  source $::env(KIT_SETUP_RC)

  set ::scenes {}
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
    lappend ::scenes ${mode}_slow ${mode}_fast
  }
}

# Setup is taken at flops and ports, because a latch that borrows shows a
# slack of 0 at its D pin.
proc report_scenes {stage} {
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  foreach scene $::scenes {
    set path [find_timing_paths -path_delay max -corner $scene -group_path_count 1 -sort_by_slack -to $ends]
    puts [format "%s: %-10s setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $stage $scene \
      [get_property [lindex $path 0] slack] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}
