# ==============================================================================
# detail_place.tcl : legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

save_stage detail_place
write_verilog $build_dir/detail_place/$::env(TOP).v
report_stage detail_place
