# ------------------------------------------------------------------------------
# spares_used_two_clusters.def : the select gate is taken from cluster c02
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cocoon_rts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1000000 ) ;
COMPONENTS 66 ;
    - clkbuf_leaf_0_core_clk sg13g2_buf_8 + PLACED ( 470400 498960 ) N ;
    - u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 480000 498960 ) N ;
    - u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 500160 498960 ) N ;
    - u_core.u_echo_path.u_profile_seq._12_ sg13g2_nor2_1 + PLACED ( 480000 502740 ) FS ;
    - u_core.u_echo_path.u_profile_seq._13_ sg13g2_a21oi_1 + PLACED ( 485760 502740 ) FS ;
    - u_core.u_echo_path.u_profile_seq._14_ sg13g2_inv_1 + PLACED ( 490560 502740 ) FS ;
    - spare_c00_inv_0 sg13g2_inv_1 + PLACED ( 437760 464330 ) N ;
    - spare_c00_inv_1 sg13g2_inv_1 + PLACED ( 439200 464330 ) N ;
    - spare_c00_inv_2 sg13g2_inv_1 + PLACED ( 440640 464330 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_1 + PLACED ( 442080 464330 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_1 + PLACED ( 444000 464330 ) N ;
    - spare_c00_nor2_0 sg13g2_nor2_1 + PLACED ( 445920 464330 ) N ;
    - spare_c00_nor2_1 sg13g2_nor2_1 + PLACED ( 447840 464330 ) N ;
    - spare_c00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 449760 464330 ) N ;
    - spare_c00_a21oi_1 sg13g2_a21oi_1 + PLACED ( 452160 464330 ) N ;
    - spare_c00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 454560 464330 ) N ;
    - spare_c00_o21ai_1 sg13g2_o21ai_1 + PLACED ( 456960 464330 ) N ;
    - spare_c00_xnor2_0 sg13g2_xnor2_1 + PLACED ( 437760 468110 ) FS ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + PLACED ( 441600 468110 ) FS ;
    - spare_c00_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 437760 471890 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + PLACED ( 454560 471890 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + PLACED ( 456480 471890 ) N ;
    - spare_c00_tielo_2 sg13g2_tielo + PLACED ( 458400 471890 ) N ;
    - spare_c00_tielo_3 sg13g2_tielo + PLACED ( 437760 475670 ) FS ;
    - spare_c00_tielo_4 sg13g2_tielo + PLACED ( 439680 475670 ) FS ;
    - spare_c00_tiehi_0 sg13g2_tiehi + PLACED ( 441600 475670 ) FS ;
    - spare_c01_inv_0 sg13g2_inv_1 + PLACED ( 538080 464330 ) N ;
    - spare_c01_inv_1 sg13g2_inv_1 + PLACED ( 539520 464330 ) N ;
    - spare_c01_inv_2 sg13g2_inv_1 + PLACED ( 540960 464330 ) N ;
    - spare_c01_nand2_0 sg13g2_nand2_1 + PLACED ( 542400 464330 ) N ;
    - spare_c01_nand2_1 sg13g2_nand2_1 + PLACED ( 544320 464330 ) N ;
    - spare_c01_nor2_0 sg13g2_nor2_1 + PLACED ( 546240 464330 ) N ;
    - spare_c01_nor2_1 sg13g2_nor2_1 + PLACED ( 548160 464330 ) N ;
    - spare_c01_a21oi_0 sg13g2_a21oi_1 + PLACED ( 550080 464330 ) N ;
    - spare_c01_a21oi_1 sg13g2_a21oi_1 + PLACED ( 552480 464330 ) N ;
    - spare_c01_o21ai_0 sg13g2_o21ai_1 + PLACED ( 554880 464330 ) N ;
    - spare_c01_o21ai_1 sg13g2_o21ai_1 + PLACED ( 557280 464330 ) N ;
    - spare_c01_xnor2_0 sg13g2_xnor2_1 + PLACED ( 538080 468110 ) FS ;
    - spare_c01_mux2_0 sg13g2_mux2_1 + PLACED ( 541920 468110 ) FS ;
    - spare_c01_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 538080 471890 ) N ;
    - spare_c01_tielo_0 sg13g2_tielo + PLACED ( 554880 471890 ) N ;
    - spare_c01_tielo_1 sg13g2_tielo + PLACED ( 556800 471890 ) N ;
    - spare_c01_tielo_2 sg13g2_tielo + PLACED ( 558720 471890 ) N ;
    - spare_c01_tielo_3 sg13g2_tielo + PLACED ( 538080 475670 ) FS ;
    - spare_c01_tielo_4 sg13g2_tielo + PLACED ( 540000 475670 ) FS ;
    - spare_c01_tiehi_0 sg13g2_tiehi + PLACED ( 541920 475670 ) FS ;
    - spare_c02_inv_0 sg13g2_inv_1 + PLACED ( 488160 434330 ) N ;
    - spare_c02_inv_1 sg13g2_inv_1 + PLACED ( 489600 434330 ) N ;
    - spare_c02_inv_2 sg13g2_inv_1 + PLACED ( 491040 434330 ) N ;
    - spare_c02_nand2_0 sg13g2_nand2_1 + PLACED ( 492480 434330 ) N ;
    - spare_c02_nand2_1 sg13g2_nand2_1 + PLACED ( 494400 434330 ) N ;
    - spare_c02_nor2_0 sg13g2_nor2_1 + PLACED ( 496320 434330 ) N ;
    - spare_c02_nor2_1 sg13g2_nor2_1 + PLACED ( 498240 434330 ) N ;
    - spare_c02_a21oi_0 sg13g2_a21oi_1 + PLACED ( 500160 434330 ) N ;
    - spare_c02_a21oi_1 sg13g2_a21oi_1 + PLACED ( 502560 434330 ) N ;
    - spare_c02_o21ai_0 sg13g2_o21ai_1 + PLACED ( 504960 434330 ) N ;
    - spare_c02_o21ai_1 sg13g2_o21ai_1 + PLACED ( 507360 434330 ) N ;
    - spare_c02_xnor2_0 sg13g2_xnor2_1 + PLACED ( 488160 438110 ) FS ;
    - spare_c02_mux2_0 sg13g2_mux2_1 + PLACED ( 492000 438110 ) FS ;
    - spare_c02_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 488160 441890 ) N ;
    - spare_c02_tielo_0 sg13g2_tielo + PLACED ( 504960 441890 ) N ;
    - spare_c02_tielo_1 sg13g2_tielo + PLACED ( 506880 441890 ) N ;
    - spare_c02_tielo_2 sg13g2_tielo + PLACED ( 508800 441890 ) N ;
    - spare_c02_tielo_3 sg13g2_tielo + PLACED ( 488160 445670 ) FS ;
    - spare_c02_tielo_4 sg13g2_tielo + PLACED ( 490080 445670 ) FS ;
    - spare_c02_tiehi_0 sg13g2_tiehi + PLACED ( 492000 445670 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - trigger + NET trigger + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - profile_valid + NET profile_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 35 ;
    - core_clk ( PIN core_clk ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk X ) ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ CLK ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ CLK )
      ( spare_c01_sdfrbpq_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 474240 500850 ) ( 481440 * )
      NEW Metal2 ( 481440 500850 ) ( 501600 * ) Via1_XY ;
    - trigger ( PIN trigger ) ( u_core.u_echo_path.u_profile_seq._12_ A ) ( spare_c01_a21oi_0 B1 ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ RESET_B ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ RESET_B )
      ( spare_c01_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ SCE ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ SCE )
      ( spare_c01_sdfrbpq_0 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_core.u_echo_path.u_profile_seq._07_ ( u_core.u_echo_path.u_profile_seq._12_ Y ) ( u_core.u_echo_path.u_profile_seq._13_ A1 ) ( spare_c01_inv_0 A ) + USE SIGNAL ;
    - u_core.u_echo_path.u_profile_seq._08_ ( u_core.u_echo_path.u_profile_seq._13_ Y ) ( u_core.u_echo_path.u_profile_seq._14_ A ) ( spare_c01_a21oi_0 A2 ) + USE SIGNAL ;
    - u_core.u_echo_path.u_profile_seq.next\[0\] ( u_core.u_echo_path.u_profile_seq._14_ Y ) ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_core.u_echo_path.u_profile_seq.profile\[0\] ( u_core.u_echo_path.u_profile_seq.profile\[0\]$_DFF_P_ Q ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ D ) ( u_core.u_echo_path.u_profile_seq._12_ B ) ( u_core.u_echo_path.u_profile_seq._13_ A2 )
      ( spare_c01_sdfrbpq_0 SCD ) ( spare_c01_nor2_0 B ) + USE SIGNAL ;
    - profile_valid ( PIN profile_valid ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - spare_c00_lo_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_sdfrbpq_0 CLK ) ( spare_c00_sdfrbpq_0 D ) ( spare_c00_sdfrbpq_0 SCD )
      ( spare_c00_sdfrbpq_0 SCE ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_inv_2 A )
      ( spare_c00_nand2_0 A ) + USE SIGNAL
      + ROUTED Metal1 ( 440160 466840 ) ( 447360 * ) ;
    - spare_c00_lo_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B )
      ( spare_c00_a21oi_0 A1 ) + USE SIGNAL ;
    - spare_c00_lo_2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_a21oi_0 A2 ) ( spare_c00_a21oi_0 B1 ) ( spare_c00_a21oi_1 A1 )
      ( spare_c00_a21oi_1 A2 ) ( spare_c00_a21oi_1 B1 ) ( spare_c00_o21ai_0 A1 ) ( spare_c00_o21ai_0 A2 )
      ( spare_c00_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_c00_lo_3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_o21ai_1 A1 ) ( spare_c00_o21ai_1 A2 ) ( spare_c00_o21ai_1 B1 )
      ( spare_c00_xnor2_0 A ) + USE SIGNAL ;
    - spare_c00_lo_4 ( spare_c00_tielo_4 L_LO ) ( spare_c00_xnor2_0 B ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 )
      ( spare_c00_mux2_0 S ) + USE SIGNAL ;
    - spare_c00_hi_0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - _unconnected_0_ ( spare_c00_inv_0 Y ) + USE SIGNAL ;
    - spare_c01_lo_0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_inv_1 A ) ( spare_c01_inv_2 A ) ( spare_c01_nand2_0 A ) + USE SIGNAL ;
    - spare_c01_lo_1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B )
      ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B ) + USE SIGNAL ;
    - spare_c01_lo_2 ( spare_c01_tielo_2 L_LO ) ( spare_c01_a21oi_1 A1 ) ( spare_c01_a21oi_1 A2 ) ( spare_c01_a21oi_1 B1 )
      ( spare_c01_o21ai_0 A1 ) ( spare_c01_o21ai_0 A2 ) ( spare_c01_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_c01_lo_3 ( spare_c01_tielo_3 L_LO ) ( spare_c01_o21ai_1 A1 ) ( spare_c01_o21ai_1 A2 ) ( spare_c01_o21ai_1 B1 )
      ( spare_c01_xnor2_0 A ) + USE SIGNAL ;
    - spare_c01_lo_4 ( spare_c01_tielo_4 L_LO ) ( spare_c01_xnor2_0 B ) ( spare_c01_mux2_0 A0 ) ( spare_c01_mux2_0 A1 )
      ( spare_c01_mux2_0 S ) + USE SIGNAL ;
    - spare_c01_hi_0 ( spare_c01_tiehi_0 L_HI ) + USE SIGNAL ;
    - spare_c02_lo_0 ( spare_c02_tielo_0 L_LO ) ( spare_c02_sdfrbpq_0 CLK ) ( spare_c02_sdfrbpq_0 D ) ( spare_c02_sdfrbpq_0 SCD )
      ( spare_c02_sdfrbpq_0 SCE ) ( spare_c02_inv_0 A ) ( spare_c02_inv_1 A ) ( spare_c02_inv_2 A )
      ( spare_c02_nand2_0 A ) + USE SIGNAL ;
    - spare_c02_lo_1 ( spare_c02_tielo_1 L_LO ) ( spare_c02_nand2_0 B ) ( spare_c02_nand2_1 A ) ( spare_c02_nand2_1 B )
      ( spare_c02_nor2_0 A ) ( spare_c02_nor2_0 B )
      ( spare_c02_a21oi_0 A1 ) + USE SIGNAL ;
    - spare_c02_lo_2 ( spare_c02_tielo_2 L_LO ) ( spare_c02_a21oi_0 A2 ) ( spare_c02_a21oi_0 B1 ) ( spare_c02_a21oi_1 A1 )
      ( spare_c02_a21oi_1 A2 ) ( spare_c02_a21oi_1 B1 ) ( spare_c02_o21ai_0 A1 ) ( spare_c02_o21ai_0 A2 )
      ( spare_c02_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_c02_lo_3 ( spare_c02_tielo_3 L_LO ) ( spare_c02_o21ai_1 A1 ) ( spare_c02_o21ai_1 A2 ) ( spare_c02_o21ai_1 B1 )
      ( spare_c02_xnor2_0 A ) + USE SIGNAL ;
    - spare_c02_lo_4 ( spare_c02_tielo_4 L_LO ) ( spare_c02_xnor2_0 B ) ( spare_c02_mux2_0 A0 ) ( spare_c02_mux2_0 A1 )
      ( spare_c02_mux2_0 S ) + USE SIGNAL ;
    - spare_c02_hi_0 ( spare_c02_tiehi_0 L_HI ) ( spare_c02_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - eco_equal_n ( spare_c01_inv_0 Y ) ( spare_c02_nor2_1 A ) + USE SIGNAL ;
    - eco_select ( spare_c02_nor2_1 Y ) ( u_core.u_echo_path.u_profile_seq._13_ B1 ) + USE SIGNAL ;
    - eco_flag_hold_n ( spare_c01_a21oi_0 Y ) ( spare_c01_nor2_0 A ) + USE SIGNAL ;
    - eco_flag_next ( spare_c01_nor2_0 Y ) ( spare_c01_sdfrbpq_0 D ) + USE SIGNAL ;
    - eco_flag ( spare_c01_sdfrbpq_0 Q ) ( spare_c01_a21oi_0 A1 ) ( spare_c02_nor2_1 B ) ( u_core.u_echo_path.u_profile_seq.profile\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
END NETS
END DESIGN
