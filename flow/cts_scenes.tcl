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

proc report_scenes {stage} {
  foreach scene $::scenes {
    puts [format "%s: %-10s setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $stage $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}
