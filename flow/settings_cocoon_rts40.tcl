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
# The tree is built on placement estimates, which miss the detours of its
# nets round the macro rows, so the routed tree is evened out again with the
# extracted wires. The flow's nominal extraction gave 0.538 ns where sign-off
# gave 0.694 ns on one layout, so the aim here is 0.35 ns for sign-off's 0.5.
set eco_clock_balance       1
# The scan enable tree, held constant in both modes, is repaired for slew
set eco_repair_held_nets    1

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
set reset_row_end_gaps      0
set reset_route_rules       1
# Clock gates that open during reset make synthesis split the core reset
set reset_fold_inverters    1
set reset_way_margin        1.3
set reset_route_layers      Metal2-Metal4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters of gates and one flop for metal-only changes, added after global
# placement. The unit clusters sit at the nearest clear place to the centre
# of each unit's registers or of their distant next-state logic, the rest on
# a grid clear of the macros, the lane band and the transmit delay chains.
set place_spares            1
set spare_gates             {sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1}
set spare_flop              sg13g2_sdfrbpq_1
set spare_row_width         24.0
set spare_cluster_half      15.0
set spare_clearance         10.0
set spare_min_separation    50.0
set spare_tx_keepout        200.0
set spare_grid_pitch        200.0
set spare_cluster_min       36
set spare_unit_clusters     {u_core.u_echo_path.u_profile_seq. 4 u_core.u_reg_file. 2 u_core.u_ring_if. 2 u_core.u_echo_path.u_echo_control. 2}
set spare_search_step       25.0
set spare_search_reach      300.0
set spare_logic_reach       100.0
