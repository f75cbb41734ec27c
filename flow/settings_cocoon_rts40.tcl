# ==============================================================================
# settings_cocoon_rts40.tcl : layout settings of the five-engine part
# ==============================================================================
# Read after settings.tcl. Only the values that differ from the four-engine
# part stand here, one per line as "set name value".

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
set cts_skew_aim            0.5
set tx_branch_tap           aligned

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
set reset_row_end_gaps      0
set reset_route_rules       1
set reset_way_margin        1.3
set reset_route_layers      Metal2-Metal4
