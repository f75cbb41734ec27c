// ----------------------------------------------------------------------------
// scan_shift_enable_low.v : small chip with a flop whose scan enable is low
// ----------------------------------------------------------------------------

module cocoon_rts (core_clk, ring_clk, ring_in, ring_load, ring_out, rst_n,
    rx0_clk, rx1_clk, rx2_clk, rx3_clk, scan_en, test_mode, trigger, tx_clk,
    tx_frame, rx0_data, rx1_data, rx2_data, rx3_data, scan_in, scan_out, tx_data);
  input core_clk;
  input ring_clk;
  input ring_in;
  input ring_load;
  output ring_out;
  input rst_n;
  input rx0_clk;
  input rx1_clk;
  input rx2_clk;
  input rx3_clk;
  input scan_en;
  input test_mode;
  input trigger;
  output tx_clk;
  output tx_frame;
  input [2:0] rx0_data;
  input [2:0] rx1_data;
  input [2:0] rx2_data;
  input [2:0] rx3_data;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output [2:0] tx_data;

  // pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clock));
  sg13g2_IOPadIn u_pad_rx0_clk (.pad(rx0_clk), .p2c(lane_clock));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(shift));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(chain_0_in));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(chain_1_in));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(chain_2_in));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(chain_3_in));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(chain_0_out), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(chain_1_out), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(chain_2_out), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(chain_3_out), .pad(scan_out[3]));
  sg13g2_tiehi u_tie_high (.L_HI(high));
  sg13g2_tielo u_tie_low (.L_LO(low));
  sg13g2_inv_1 u_core_clock_inv (.A(core_clock), .Y(core_clock_n));

  // chain 0, a falling-edge head
  sg13g2_sdfrbpq_1 \u_lane.fall_capture[0]$_DFF_N_  (.CLK(core_clock_n), .D(low), .RESET_B(high), .SCD(chain_0_in), .SCE(shift), .Q(q0_0));
  sg13g2_sdfrbpq_1 \u_core.head[0]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q0_0), .SCE(shift), .Q(q0_1));
  sg13g2_sdfrbpq_1 \u_core.head[1]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q0_1), .SCE(shift), .Q(q0_2));
  sg13g2_and2_1 scan_out_gate_0 (.A(q0_2), .B(test_mode_core), .X(chain_0_out));

  // chain 1, its middle flop held in capture
  sg13g2_sdfrbpq_1 \u_core.count[0]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(chain_1_in), .SCE(shift), .Q(q1_0));
  sg13g2_sdfrbpq_1 \u_core.count[1]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q1_0), .SCE(low), .Q(q1_1));
  sg13g2_sdfrbpq_1 \u_core.count[2]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q1_1), .SCE(shift), .Q(q1_2));
  sg13g2_and2_1 scan_out_gate_1 (.A(q1_2), .B(test_mode_core), .X(chain_1_out));

  // chain 2, a lockup latch into the lane clock
  sg13g2_sdfrbpq_1 \u_core.tail[0]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(chain_2_in), .SCE(shift), .Q(q2_0));
  sg13g2_sdfrbpq_1 \u_core.tail[1]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q2_0), .SCE(shift), .Q(q2_1));
  sg13g2_dllrq_1 scan_lockup_2_0 (.D(q2_1), .GATE_N(core_clock), .RESET_B(high), .Q(q2_lock));
  sg13g2_sdfrbpq_1 \u_lane.rise_capture[0]$_DFF_P_  (.CLK(lane_clock), .D(low), .RESET_B(high), .SCD(q2_lock), .SCE(shift), .Q(q2_2));
  sg13g2_and2_1 scan_out_gate_2 (.A(q2_2), .B(test_mode_core), .X(chain_2_out));

  // chain 3, through buffers
  sg13g2_buf_1 u_chain_3_buf (.A(chain_3_in), .X(chain_3_buffered));
  sg13g2_sdfrbpq_1 \u_core.flag[0]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(chain_3_buffered), .SCE(shift), .Q(q3_0));
  sg13g2_sdfrbpq_1 \u_core.flag[1]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q3_0), .SCE(shift), .Q(q3_1));
  sg13g2_sdfrbpq_1 \u_core.flag[2]$_DFF_P_  (.CLK(core_clock), .D(low), .RESET_B(high), .SCD(q3_1), .SCE(shift), .Q(q3_2));
  sg13g2_and2_1 scan_out_gate_3 (.A(q3_2), .B(test_mode_core), .X(chain_3_out));
endmodule
