# ==============================================================================
# repair.tcl : setup and hold repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Slow times setup and hold, fast times hold. The SRAMs' fast view is the
# kit's only one, at -55 C.
define_corners slow fast
foreach lib [concat $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(STD_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $build_dir/tx_delay/tx_delay.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The transmit flops and chains are dont_touch, so their ports, whose clock
# mixes both corners in this session, keep what the chain stage measured.
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage repair
report_stage repair
foreach corner {slow fast} {
  puts [format "repair: %s setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
