# ==============================================================================
# settings_cocoon_rts40.tcl : layout settings of the five-engine part
# ==============================================================================
# Read after settings.tcl. Only the values that differ from the four-engine
# part stand here, one per line as "set name value".

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Release 2.0's core, kept by every later revision of this part
set core_hold               {1740.0 1629.18}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Instances of the coefficient copies' latch rows, which stay off the chains
set scan_storage_latches    {*.u_coef_copy.*}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
set cts_skew_aim            0.5
set tx_branch_tap           aligned
# Clock gates fed over long leaf wires move to nearer tree nets after routing
set eco_clock_retap         1

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
set reset_row_end_gaps      0
set reset_route_rules       1
# Clock gates that open during reset make synthesis split the core reset
set reset_fold_inverters    1
set reset_way_margin        1.3
set reset_route_layers      Metal2-Metal4
