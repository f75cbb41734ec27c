# Bank 1 is moved 30 um west, 10 um from bank 0.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cocoon_rts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2480000 2423000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 3625 BY 1 STEP 480 0 ;
ROW ROW_444 CoreSite 370080 2048760 N DO 3625 BY 1 STEP 480 0 ;
COMPONENTS 64 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2160000 2103000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2103000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2160000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_core.u_echo_path.g_engine\[0\].u_coef_bank.u_coef_memory.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1215840 1689660 ) N ;
    - u_core.u_echo_path.g_engine\[1\].u_coef_bank.u_coef_memory.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1642800 1689660 ) N ;
    - u_core.u_echo_path.g_engine\[2\].u_coef_bank.u_coef_memory.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1489440 521640 ) FS ;
    - u_core.u_echo_path.g_engine\[3\].u_coef_bank.u_coef_memory.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1032480 521640 ) FS ;
    - u_core.u_echo_path.g_engine\[4\].u_coef_bank.u_coef_memory.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 575520 521640 ) FS ;
    - u_core.u_echo_path.u_capture_line.u_capture_memory.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 391200 1254960 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 140000 330000 ) FW ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2160000 780000 ) W ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 1152000 2103000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 1978000 140000 ) N ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 1172000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2160000 870000 ) W ;
    - u_pad_iovss_north sg13g2_IOPadIOVss + FIXED ( 1245000 2103000 ) FS ;
    - u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 2068000 140000 ) N ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 1262000 ) FW ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 518000 140000 ) N ;
    - u_pad_ring_in sg13g2_IOPadIn + FIXED ( 608000 140000 ) N ;
    - u_pad_ring_load sg13g2_IOPadIn + FIXED ( 698000 140000 ) N ;
    - u_pad_ring_out sg13g2_IOPadOut16mA + FIXED ( 788000 140000 ) N ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 334000 140000 ) N ;
    - u_pad_rx0_clk sg13g2_IOPadIn + FIXED ( 513000 2103000 ) FS ;
    - u_pad_rx0_data_0 sg13g2_IOPadIn + FIXED ( 603000 2103000 ) FS ;
    - u_pad_rx0_data_1 sg13g2_IOPadIn + FIXED ( 423000 2103000 ) FS ;
    - u_pad_rx0_data_2 sg13g2_IOPadIn + FIXED ( 333000 2103000 ) FS ;
    - u_pad_rx1_clk sg13g2_IOPadIn + FIXED ( 969000 2103000 ) FS ;
    - u_pad_rx1_data_0 sg13g2_IOPadIn + FIXED ( 1059000 2103000 ) FS ;
    - u_pad_rx1_data_1 sg13g2_IOPadIn + FIXED ( 879000 2103000 ) FS ;
    - u_pad_rx1_data_2 sg13g2_IOPadIn + FIXED ( 789000 2103000 ) FS ;
    - u_pad_rx2_clk sg13g2_IOPadIn + FIXED ( 1518000 2103000 ) FS ;
    - u_pad_rx2_data_0 sg13g2_IOPadIn + FIXED ( 1608000 2103000 ) FS ;
    - u_pad_rx2_data_1 sg13g2_IOPadIn + FIXED ( 1428000 2103000 ) FS ;
    - u_pad_rx2_data_2 sg13g2_IOPadIn + FIXED ( 1338000 2103000 ) FS ;
    - u_pad_rx3_clk sg13g2_IOPadIn + FIXED ( 1974000 2103000 ) FS ;
    - u_pad_rx3_data_0 sg13g2_IOPadIn + FIXED ( 2064000 2103000 ) FS ;
    - u_pad_rx3_data_1 sg13g2_IOPadIn + FIXED ( 1884000 2103000 ) FS ;
    - u_pad_rx3_data_2 sg13g2_IOPadIn + FIXED ( 1794000 2103000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1066000 140000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1156000 140000 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 1246000 140000 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 1336000 140000 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 1426000 140000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 1614000 140000 ) N ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 1704000 140000 ) N ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 1794000 140000 ) N ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 1884000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 976000 140000 ) N ;
    - u_pad_trigger sg13g2_IOPadIn + FIXED ( 424000 140000 ) N ;
    - u_pad_tx_clk sg13g2_IOPadOut30mA + FIXED ( 2160000 510000 ) W ;
    - u_pad_tx_data_0 sg13g2_IOPadOut30mA + FIXED ( 2160000 690000 ) W ;
    - u_pad_tx_data_1 sg13g2_IOPadOut30mA + FIXED ( 2160000 600000 ) W ;
    - u_pad_tx_data_2 sg13g2_IOPadOut30mA + FIXED ( 2160000 420000 ) W ;
    - u_pad_tx_frame sg13g2_IOPadOut30mA + FIXED ( 2160000 330000 ) W ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2160000 1281000 ) W ;
    - u_pad_vdd_north sg13g2_IOPadVdd + FIXED ( 696000 2103000 ) FS ;
    - u_pad_vdd_south sg13g2_IOPadVdd + FIXED ( 882000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 751000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2160000 1692000 ) W ;
    - u_pad_vss_north sg13g2_IOPadVss + FIXED ( 1701000 2103000 ) FS ;
    - u_pad_vss_south sg13g2_IOPadVss + FIXED ( 1520000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1683000 ) FW ;
END COMPONENTS
END DESIGN
