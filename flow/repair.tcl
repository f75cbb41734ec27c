# ==============================================================================
# repair.tcl : setup and hold repair in every scene
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_scenes.tcl]

open_scenes tx_delay
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every mode at both corners. The transmit flops and chains are dont_touch,
# so their ports, whose clock mixes corners in this session, keep what the
# chain stage measured.
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $repair_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage repair
report_stage repair
report_scenes repair
