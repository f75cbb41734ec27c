// ----------------------------------------------------------------------------
// scan_chains_spare_unnamed.v : a spare flop without the spare name
// ----------------------------------------------------------------------------

module cocoon_rts (core_clk, rx0_clk, test_mode, scan_in, scan_out);
  input core_clk;
  input rx0_clk;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clock));
  sg13g2_IOPadIn u_pad_rx0_clk (.pad(rx0_clk), .p2c(lane_clock));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_inv_1 u_lane_clock_inv (.A(lane_clock), .Y(lane_clock_n));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(chain_0_in));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(chain_0_out), .pad(scan_out[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(chain_1_in));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(chain_1_out), .pad(scan_out[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(chain_2_in));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(chain_2_out), .pad(scan_out[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(chain_3_in));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(chain_3_out), .pad(scan_out[3]));

  // chain 0
  sg13g2_sdfrbpq_1 \u_lane.fall_capture[0]$_DFF_N_  (.CLK(lane_clock_n), .D(high), .RESET_B(high), .SCD(chain_0_in), .SCE(high), .Q(q0_0));
  sg13g2_sdfrbpq_1 \u_lane.rise_capture[0]$_DFF_P_  (.CLK(lane_clock), .D(high), .RESET_B(high), .SCD(q0_0), .SCE(high), .Q(q0_1));
  sg13g2_dllrq_1 scan_lockup_0_0 (.D(q0_1), .GATE_N(lane_clock), .RESET_B(high), .Q(l0_0));
  sg13g2_sdfrbpq_1 \u_core.count[0]$_DFF_P_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(l0_0), .SCE(high), .Q(q0_2));
  sg13g2_and2_1 scan_out_gate_0 (.A(q0_2), .B(test_mode_core), .X(chain_0_out));
  // chain 1
  sg13g2_sdfrbpq_1 \u_core.u_sync_flag.stage_meta$_DFF_PN0_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(chain_1_in), .SCE(high), .Q(q1_0));
  sg13g2_sdfrbpq_1 \u_core.u_sync_flag.stage_sync$_DFF_PN0_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(q1_0), .SCE(high), .Q(q1_1));
  sg13g2_and2_1 scan_out_gate_1 (.A(q1_1), .B(test_mode_core), .X(chain_1_out));
  // chain 2
  sg13g2_sdfrbpq_1 \u_core.count[1]$_DFF_P_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(chain_2_in), .SCE(high), .Q(q2_0));
  sg13g2_buf_1 hold_buffer_0 (.A(q2_0), .X(q2_0_late));
  sg13g2_sdfrbpq_1 \u_core.count[2]$_DFF_P_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(q2_0_late), .SCE(high), .Q(q2_1));
  sg13g2_and2_1 scan_out_gate_2 (.A(q2_1), .B(test_mode_core), .X(chain_2_out));
  // chain 3
  sg13g2_sdfrbpq_1 \u_core.u_sync_level.stage_meta$_DFF_PN0_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(chain_3_in), .SCE(high), .Q(q3_0));
  sg13g2_sdfrbpq_1 \u_core.u_sync_level.stage_sync$_DFF_PN0_  (.CLK(core_clock), .D(high), .RESET_B(high), .SCD(q3_0), .SCE(high), .Q(q3_1));
  sg13g2_and2_1 scan_out_gate_3 (.A(q3_1), .B(test_mode_core), .X(chain_3_out));
  // spare flop, tied and unclocked
  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_lo_0));
  sg13g2_sdfrbpq_1 \u_spare.flop  (.CLK(spare_c00_lo_0), .D(spare_c00_lo_0), .RESET_B(high), .SCD(spare_c00_lo_0), .SCE(spare_c00_lo_0), .Q());
endmodule
