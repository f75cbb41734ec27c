// ----------------------------------------------------------------------------
// spares_used_good.v : cluster c01 partly wired into the profile sequencer
// ----------------------------------------------------------------------------

module cocoon_rts (core_clk,
    trigger,
    rst_n,
    scan_en,
    scan_in,
    profile_valid);
 input core_clk;
 input trigger;
 input rst_n;
 input scan_en;
 input scan_in;
 output profile_valid;

 wire clknet_leaf_0_core_clk;
 wire \u_core.u_echo_path.u_profile_seq._07_ ;
 wire \u_core.u_echo_path.u_profile_seq._08_ ;
 wire \u_core.u_echo_path.u_profile_seq.next[0] ;
 wire \u_core.u_echo_path.u_profile_seq.profile[0] ;
 wire spare_c00_lo_0;
 wire spare_c00_lo_1;
 wire spare_c00_lo_2;
 wire spare_c00_lo_3;
 wire spare_c00_lo_4;
 wire spare_c00_hi_0;
 wire _unconnected_0_;
 wire spare_c01_lo_0;
 wire spare_c01_lo_1;
 wire spare_c01_lo_2;
 wire spare_c01_lo_3;
 wire spare_c01_lo_4;
 wire spare_c01_hi_0;
 wire spare_c02_lo_0;
 wire spare_c02_lo_1;
 wire spare_c02_lo_2;
 wire spare_c02_lo_3;
 wire spare_c02_lo_4;
 wire spare_c02_hi_0;
 wire eco_equal_n;
 wire eco_select;
 wire eco_flag_hold_n;
 wire eco_flag_next;
 wire eco_flag;

 sg13g2_buf_8 clkbuf_leaf_0_core_clk (.A(core_clk),
    .X(clknet_leaf_0_core_clk));
 sg13g2_a21oi_1 spare_c00_a21oi_0 (.A1(spare_c00_lo_1),
    .A2(spare_c00_lo_2),
    .B1(spare_c00_lo_2));
 sg13g2_a21oi_1 spare_c00_a21oi_1 (.A1(spare_c00_lo_2),
    .A2(spare_c00_lo_2),
    .B1(spare_c00_lo_2));
 sg13g2_inv_1 spare_c00_inv_0 (.A(spare_c00_lo_0),
    .Y(_unconnected_0_));
 sg13g2_inv_1 spare_c00_inv_1 (.A(spare_c00_lo_0),
    .Y());
 sg13g2_inv_1 spare_c00_inv_2 (.A(spare_c00_lo_0));
 sg13g2_mux2_1 spare_c00_mux2_0 (.A0(spare_c00_lo_4),
    .A1(spare_c00_lo_4),
    .S(spare_c00_lo_4));
 sg13g2_nand2_1 spare_c00_nand2_0 (.A(spare_c00_lo_0),
    .B(spare_c00_lo_1));
 sg13g2_nand2_1 spare_c00_nand2_1 (.A(spare_c00_lo_1),
    .B(spare_c00_lo_1));
 sg13g2_nor2_1 spare_c00_nor2_0 (.A(spare_c00_lo_1),
    .B(spare_c00_lo_1));
 sg13g2_nor2_1 spare_c00_nor2_1 (.A(spare_c00_lo_1),
    .B(spare_c00_lo_1));
 sg13g2_o21ai_1 spare_c00_o21ai_0 (.A1(spare_c00_lo_2),
    .A2(spare_c00_lo_2),
    .B1(spare_c00_lo_2));
 sg13g2_o21ai_1 spare_c00_o21ai_1 (.A1(spare_c00_lo_3),
    .A2(spare_c00_lo_3),
    .B1(spare_c00_lo_3));
 sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_0 (.CLK(spare_c00_lo_0),
    .D(spare_c00_lo_0),
    .SCD(spare_c00_lo_0),
    .SCE(spare_c00_lo_0),
    .RESET_B(spare_c00_hi_0));
 sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_hi_0));
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_lo_0));
 sg13g2_tielo spare_c00_tielo_1 (.L_LO(spare_c00_lo_1));
 sg13g2_tielo spare_c00_tielo_2 (.L_LO(spare_c00_lo_2));
 sg13g2_tielo spare_c00_tielo_3 (.L_LO(spare_c00_lo_3));
 sg13g2_tielo spare_c00_tielo_4 (.L_LO(spare_c00_lo_4));
 sg13g2_xnor2_1 spare_c00_xnor2_0 (.A(spare_c00_lo_3),
    .B(spare_c00_lo_4));
 sg13g2_a21oi_1 spare_c01_a21oi_0 (.A1(eco_flag),
    .A2(\u_core.u_echo_path.u_profile_seq._08_ ),
    .B1(trigger),
    .Y(eco_flag_hold_n));
 sg13g2_a21oi_1 spare_c01_a21oi_1 (.A1(spare_c01_lo_2),
    .A2(spare_c01_lo_2),
    .B1(spare_c01_lo_2));
 sg13g2_inv_1 spare_c01_inv_0 (.A(\u_core.u_echo_path.u_profile_seq._07_ ),
    .Y(eco_equal_n));
 sg13g2_inv_1 spare_c01_inv_1 (.A(spare_c01_lo_0));
 sg13g2_inv_1 spare_c01_inv_2 (.A(spare_c01_lo_0));
 sg13g2_mux2_1 spare_c01_mux2_0 (.A0(spare_c01_lo_4),
    .A1(spare_c01_lo_4),
    .S(spare_c01_lo_4));
 sg13g2_nand2_1 spare_c01_nand2_0 (.A(spare_c01_lo_0),
    .B(spare_c01_lo_1));
 sg13g2_nand2_1 spare_c01_nand2_1 (.A(spare_c01_lo_1),
    .B(spare_c01_lo_1));
 sg13g2_nor2_1 spare_c01_nor2_0 (.A(eco_flag_hold_n),
    .B(\u_core.u_echo_path.u_profile_seq.profile[0] ),
    .Y(eco_flag_next));
 sg13g2_nor2_1 spare_c01_nor2_1 (.A(eco_equal_n),
    .B(eco_flag),
    .Y(eco_select));
 sg13g2_o21ai_1 spare_c01_o21ai_0 (.A1(spare_c01_lo_2),
    .A2(spare_c01_lo_2),
    .B1(spare_c01_lo_2));
 sg13g2_o21ai_1 spare_c01_o21ai_1 (.A1(spare_c01_lo_3),
    .A2(spare_c01_lo_3),
    .B1(spare_c01_lo_3));
 sg13g2_sdfrbpq_1 spare_c01_sdfrbpq_0 (.CLK(clknet_leaf_0_core_clk),
    .D(eco_flag_next),
    .SCD(\u_core.u_echo_path.u_profile_seq.profile[0] ),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .Q(eco_flag));
 sg13g2_tiehi spare_c01_tiehi_0 (.L_HI(spare_c01_hi_0));
 sg13g2_tielo spare_c01_tielo_0 (.L_LO(spare_c01_lo_0));
 sg13g2_tielo spare_c01_tielo_1 (.L_LO(spare_c01_lo_1));
 sg13g2_tielo spare_c01_tielo_2 (.L_LO(spare_c01_lo_2));
 sg13g2_tielo spare_c01_tielo_3 (.L_LO(spare_c01_lo_3));
 sg13g2_tielo spare_c01_tielo_4 (.L_LO(spare_c01_lo_4));
 sg13g2_xnor2_1 spare_c01_xnor2_0 (.A(spare_c01_lo_3),
    .B(spare_c01_lo_4));
 sg13g2_a21oi_1 spare_c02_a21oi_0 (.A1(spare_c02_lo_1),
    .A2(spare_c02_lo_2),
    .B1(spare_c02_lo_2));
 sg13g2_a21oi_1 spare_c02_a21oi_1 (.A1(spare_c02_lo_2),
    .A2(spare_c02_lo_2),
    .B1(spare_c02_lo_2));
 sg13g2_inv_1 spare_c02_inv_0 (.A(spare_c02_lo_0));
 sg13g2_inv_1 spare_c02_inv_1 (.A(spare_c02_lo_0));
 sg13g2_inv_1 spare_c02_inv_2 (.A(spare_c02_lo_0));
 sg13g2_mux2_1 spare_c02_mux2_0 (.A0(spare_c02_lo_4),
    .A1(spare_c02_lo_4),
    .S(spare_c02_lo_4));
 sg13g2_nand2_1 spare_c02_nand2_0 (.A(spare_c02_lo_0),
    .B(spare_c02_lo_1));
 sg13g2_nand2_1 spare_c02_nand2_1 (.A(spare_c02_lo_1),
    .B(spare_c02_lo_1));
 sg13g2_nor2_1 spare_c02_nor2_0 (.A(spare_c02_lo_1),
    .B(spare_c02_lo_1));
 sg13g2_nor2_1 spare_c02_nor2_1 (.A(spare_c02_lo_1),
    .B(spare_c02_lo_1));
 sg13g2_o21ai_1 spare_c02_o21ai_0 (.A1(spare_c02_lo_2),
    .A2(spare_c02_lo_2),
    .B1(spare_c02_lo_2));
 sg13g2_o21ai_1 spare_c02_o21ai_1 (.A1(spare_c02_lo_3),
    .A2(spare_c02_lo_3),
    .B1(spare_c02_lo_3));
 sg13g2_sdfrbpq_1 spare_c02_sdfrbpq_0 (.CLK(spare_c02_lo_0),
    .D(spare_c02_lo_0),
    .SCD(spare_c02_lo_0),
    .SCE(spare_c02_lo_0),
    .RESET_B(spare_c02_hi_0),
    .Q());
 sg13g2_tiehi spare_c02_tiehi_0 (.L_HI(spare_c02_hi_0));
 sg13g2_tielo spare_c02_tielo_0 (.L_LO(spare_c02_lo_0));
 sg13g2_tielo spare_c02_tielo_1 (.L_LO(spare_c02_lo_1));
 sg13g2_tielo spare_c02_tielo_2 (.L_LO(spare_c02_lo_2));
 sg13g2_tielo spare_c02_tielo_3 (.L_LO(spare_c02_lo_3));
 sg13g2_tielo spare_c02_tielo_4 (.L_LO(spare_c02_lo_4));
 sg13g2_xnor2_1 spare_c02_xnor2_0 (.A(spare_c02_lo_3),
    .B(spare_c02_lo_4));
 sg13g2_nor2_1 \u_core.u_echo_path.u_profile_seq._12_  (.A(trigger),
    .Y(\u_core.u_echo_path.u_profile_seq._07_ ),
    .B(\u_core.u_echo_path.u_profile_seq.profile[0] ));
 sg13g2_a21oi_1 \u_core.u_echo_path.u_profile_seq._13_  (.A1(\u_core.u_echo_path.u_profile_seq._07_ ),
    .Y(\u_core.u_echo_path.u_profile_seq._08_ ),
    .A2(\u_core.u_echo_path.u_profile_seq.profile[0] ),
    .B1(eco_select));
 sg13g2_inv_1 \u_core.u_echo_path.u_profile_seq._14_  (.A(\u_core.u_echo_path.u_profile_seq._08_ ),
    .Y(\u_core.u_echo_path.u_profile_seq.next[0] ));
 sg13g2_sdfrbpq_1 \u_core.u_echo_path.u_profile_seq.profile[0]$_DFF_P_  (.CLK(clknet_leaf_0_core_clk),
    .D(\u_core.u_echo_path.u_profile_seq.next[0] ),
    .SCD(scan_in),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .Q(\u_core.u_echo_path.u_profile_seq.profile[0] ));
 sg13g2_sdfrbpq_1 \u_core.u_echo_path.u_profile_seq.profile[1]$_DFF_P_  (.CLK(clknet_leaf_0_core_clk),
    .D(\u_core.u_echo_path.u_profile_seq.profile[0] ),
    .SCD(eco_flag),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .Q(profile_valid));
endmodule
