# ==============================================================================
# settings.tcl : layout settings by stage
# ==============================================================================
# One value per line as "set name value", so that the floorplan check can read
# this file without a Tcl interpreter.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set target_utilization      0.52
set utilization_min         0.50
set utilization_max         0.55
set max_aspect              1.2
set core_min_width          1740.0
set core_hold               {}
set macro_spacing           40.0
set macro_edge_margin       20.0
set north_band              170.0
set south_band              150.0
set centre_min_height       300.0
set tie_max_fanout          8

# Pad ring, from the die edge inwards: seal ring and bond pads, then the pads
set io_offset               140.0
set pad_depth               180.0
set pad_min_gap             10.0
set core_ring_space         50.0

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------
# Instance u_pad_<name> for each name, north and south listed west to east,
# east and west listed south to north. Names in a run sit at the least pitch,
# and each "*" takes an equal share of what is left of the edge.
set pads_north {* rx0_data_2 rx0_data_1 rx0_clk rx0_data_0 * vdd_north * rx1_data_2 rx1_data_1 rx1_clk rx1_data_0 * iovdd_north * iovss_north * rx2_data_2 rx2_data_1 rx2_clk rx2_data_0 * vss_north * rx3_data_2 rx3_data_1 rx3_clk rx3_data_0 *}
set pads_east  {tx_frame tx_data_2 tx_clk tx_data_1 tx_data_0 iovdd_east iovss_east * vdd_east * vss_east *}
set pads_south {* rst_n trigger * ring_clk ring_in ring_load ring_out * vdd_south * test_mode scan_en scan_in_0 scan_in_1 scan_in_2 scan_in_3 * vss_south * scan_out_0 scan_out_1 scan_out_2 scan_out_3 * iovdd_south iovss_south *}
set pads_west  {core_clk * vdd_west * iovdd_west iovss_west * vss_west *}
set pad_corner              sg13g2_Corner
set bond_pad                bondpad_70x70
set bond_pad_offset         {5.0 -70.0}
set pad_fillers             {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set capture_master          RM_IHPSG13_1P_2048x64_c2_bm_bist
set bank_master             RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_index_regexp       {(\d+)\D*$}
set north_row               {capture 0 1}
set bank_count_min          4
set bank_count_max          6
set north_orientation       R0
set south_orientation       MX
set macro_halo_x            20.0
set macro_halo_y            10.0
set row_min_width           10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Latches kept off the chains as storage, by instance name pattern
set scan_storage_latches    {}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
set lane_region_margin      40.0
set output_region_rise      300.0
set output_region_min_width 180.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set ring_width              10.0
# Gap between the VDD and VSS rings on TopMetal1, then TopMetal2. The kit
# asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than
# 50 um (rule TM2.bR), and TopMetal1 has no such rule, so only the
# TopMetal2 sides move and the ring's via stacks to Metal1 stay in place.
set ring_spacing            {4.0 5.0}
set ring_offset             6.0
set rail_width              0.44
set top1_width              4.0
set top1_pitch              75.6
set top1_offset             13.6
set top2_width              4.0
set top2_pitch              75.6
set top2_offset             13.6
set macro_strap_width       2.2
set macro_strap_pitch       20.0
set macro_strap_offset      5.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set min_signal_layer        Metal2
set max_signal_layer        Metal5
set place_density           0.60
set place_seed              1
set timing_driven           1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set place_spares            0
set spare_cluster_count     {}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
set trunk_buffer            sg13g2_buf_16
set trunk_step              350.0
set trunk_strip_inset       50.0
set cts_buffers             {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew            0.25
set cts_cluster_size        8
set cts_cluster_diameter    80.0
set tx_flop_inset           80.0
set tx_branch_buffer        sg13g2_buf_8
set tx_branch_levels        2
set cts_macro_buffer        sg13g2_buf_2
set cts_macro_tolerance     0.1
set cts_skew_aim            none
set tx_branch_tap           fixed
set tx_tap_reach            400.0
set tx_tap_trials           8
set tx_tap_ungated          0

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
set reset_leaf_fanout       8
set reset_branch_fanout     6
set reset_leaf_buffer       sg13g2_buf_8
set reset_branch_buffer     sg13g2_buf_8
set reset_root_buffer       sg13g2_buf_16
set reset_repeater_buffer   sg13g2_buf_16
set reset_net_spacing       *2
set reset_repeater_spacing  *3
set reset_max_span          200.0
set reset_max_reach         150.0
set reset_row_end_gaps      1
set reset_route_rules       0
set reset_fold_inverters    0
set reset_sync_at_pad       {}
set reset_sync_pad_inset    8.0

# ------------------------------------------------------------------------------
# Transmit delay chains
# ------------------------------------------------------------------------------
set tx_chain_cell           sg13g2_dlygate4sd3_1
set tx_trim_cell            sg13g2_dlygate4sd1_1
set tx_probe_cells          4
set tx_max_cells            16
set tx_pad_driver           sg13g2_buf_8
set tx_min_margin           0.3
set tx_fine_cell            {}
set tx_hold_offset          0.0
set tx_setup_offset         0.0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set repair_setup_margin     0.1
set repair_hold_margin      0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slew_margin       15
set route_cap_margin        30

# The repair on the routed database works from the flow's nominal extraction,
# while sign-off times the slow corner with 12% more wire capacitance.
set eco_slew_margin         20
set eco_cap_margin          20
set eco_clock_retap         0
set eco_retap_wire          800.0
set eco_retap_reach         400.0
set eco_clock_balance       0
set eco_clock_skew          0.35
set eco_repair_held_nets    0
set eco_hold_margin         {}
set antenna_diode           sg13g2_antennanp
set antenna_ratio_margin    10
set route_end_iteration     64
set filler_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# GDS, seal ring and fill
# ------------------------------------------------------------------------------
set gds_allow_empty         {RM_IHPSG13_1P_BITKIT_16x2_.*}
set fill_seal_inset         45.0
set fill_metal_size         3.0
set fill_metal_space        1.2
set fill_metal_clearance    1.0
set fill_small_size         1.0
set fill_small_length       2.0
set fill_small_space        0.45
set fill_small_clearance    0.45
set fill_pad_ring_layers    {Metal2}
set fill_top_size           6.0
set fill_top_space          3.2
set fill_top_clearance      3.2
set fill_active_size        3.4
set fill_active_space       1.6
set fill_active_clearance   2.0
set fill_poly_width         1.4
