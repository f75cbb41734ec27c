// ----------------------------------------------------------------------------
// cocoon_rts.v : chip top with pad ring and core
// ----------------------------------------------------------------------------

module cocoon_rts (
  input  wire        core_clk,
  input  wire        rx0_clk,
  input  wire [2:0]  rx0_data,
  input  wire        rx1_clk,
  input  wire [2:0]  rx1_data,
  input  wire        rx2_clk,
  input  wire [2:0]  rx2_data,
  input  wire        rx3_clk,
  input  wire [2:0]  rx3_data,
  output wire        tx_clk,
  output wire [2:0]  tx_data,
  output wire        tx_frame,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_load,
  output wire        ring_out,
  input  wire        trigger,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // ============================================================================
  // Core-side nets
  // ============================================================================

  wire        core_clk_core;
  wire [3:0]  rx_clk_core;
  wire [11:0] rx_data_core;
  wire        ring_clk_core;
  wire        ring_in_core;
  wire        ring_load_core;
  wire        ring_out_core;
  wire        trigger_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;
  wire [2:0]  tx_data_core;
  wire        tx_frame_core;

  // ============================================================================
  // West edge
  // ============================================================================

  // Pad supply pins are not named here, because the floorplan connects them
  // and the pads' timing views have no supply pins.
  sg13g2_IOPadIn u_pad_core_clk (
    .pad   (core_clk),
    .p2c   (core_clk_core)
  );

  // ============================================================================
  // North edge, lanes 0 to 3
  // ============================================================================

  sg13g2_IOPadIn u_pad_rx0_clk (
    .pad   (rx0_clk),
    .p2c   (rx_clk_core[0])
  );

  sg13g2_IOPadIn u_pad_rx0_data_2 (
    .pad   (rx0_data[2]),
    .p2c   (rx_data_core[2])
  );

  sg13g2_IOPadIn u_pad_rx0_data_1 (
    .pad   (rx0_data[1]),
    .p2c   (rx_data_core[1])
  );

  sg13g2_IOPadIn u_pad_rx0_data_0 (
    .pad   (rx0_data[0]),
    .p2c   (rx_data_core[0])
  );

  sg13g2_IOPadIn u_pad_rx1_clk (
    .pad   (rx1_clk),
    .p2c   (rx_clk_core[1])
  );

  sg13g2_IOPadIn u_pad_rx1_data_2 (
    .pad   (rx1_data[2]),
    .p2c   (rx_data_core[5])
  );

  sg13g2_IOPadIn u_pad_rx1_data_1 (
    .pad   (rx1_data[1]),
    .p2c   (rx_data_core[4])
  );

  sg13g2_IOPadIn u_pad_rx1_data_0 (
    .pad   (rx1_data[0]),
    .p2c   (rx_data_core[3])
  );

  sg13g2_IOPadIn u_pad_rx2_clk (
    .pad   (rx2_clk),
    .p2c   (rx_clk_core[2])
  );

  sg13g2_IOPadIn u_pad_rx2_data_2 (
    .pad   (rx2_data[2]),
    .p2c   (rx_data_core[8])
  );

  sg13g2_IOPadIn u_pad_rx2_data_1 (
    .pad   (rx2_data[1]),
    .p2c   (rx_data_core[7])
  );

  sg13g2_IOPadIn u_pad_rx2_data_0 (
    .pad   (rx2_data[0]),
    .p2c   (rx_data_core[6])
  );

  sg13g2_IOPadIn u_pad_rx3_clk (
    .pad   (rx3_clk),
    .p2c   (rx_clk_core[3])
  );

  sg13g2_IOPadIn u_pad_rx3_data_2 (
    .pad   (rx3_data[2]),
    .p2c   (rx_data_core[11])
  );

  sg13g2_IOPadIn u_pad_rx3_data_1 (
    .pad   (rx3_data[1]),
    .p2c   (rx_data_core[10])
  );

  sg13g2_IOPadIn u_pad_rx3_data_0 (
    .pad   (rx3_data[0]),
    .p2c   (rx_data_core[9])
  );

  // ============================================================================
  // East edge, transmit lane
  // ============================================================================

  // The forwarded clock leaves from the core clock net behind its input pad.
  sg13g2_IOPadOut30mA u_pad_tx_clk (
    .pad   (tx_clk),
    .c2p   (core_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_2 (
    .pad   (tx_data[2]),
    .c2p   (tx_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_1 (
    .pad   (tx_data[1]),
    .c2p   (tx_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_0 (
    .pad   (tx_data[0]),
    .c2p   (tx_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_tx_frame (
    .pad   (tx_frame),
    .c2p   (tx_frame_core)
  );

  // ============================================================================
  // South edge, ring, reset and test
  // ============================================================================

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad   (ring_clk),
    .p2c   (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_in (
    .pad   (ring_in),
    .p2c   (ring_in_core)
  );

  sg13g2_IOPadIn u_pad_ring_load (
    .pad   (ring_load),
    .p2c   (ring_load_core)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad   (ring_out),
    .c2p   (ring_out_core)
  );

  sg13g2_IOPadIn u_pad_trigger (
    .pad   (trigger),
    .p2c   (trigger_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad   (test_mode),
    .p2c   (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad   (scan_en),
    .p2c   (scan_en_core)
  );

  // scan_in has no load until the chains are stitched, so its pads are kept.
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad   (scan_in[0]),
    .p2c   (scan_in_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad   (scan_in[1]),
    .p2c   (scan_in_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad   (scan_in[2]),
    .p2c   (scan_in_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad   (scan_in[3]),
    .p2c   (scan_in_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad   (scan_out[0]),
    .c2p   (scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad   (scan_out[1]),
    .c2p   (scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad   (scan_out[2]),
    .c2p   (scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad   (scan_out[3]),
    .c2p   (scan_out_core[3])
  );

  // ============================================================================
  // Supply pads
  // ============================================================================

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east    ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east  ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west    ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west  ();

  // ============================================================================
  // Core
  // ============================================================================

  // The part's engine count comes from the build, four unless it is given.
`ifndef COCOON_ENGINES
`define COCOON_ENGINES 4
`endif

  cocoon_core #(
    .NUM_ENGINES (`COCOON_ENGINES)
  ) u_core (
    .core_clk  (core_clk_core),
    .rx_clk    (rx_clk_core),
    .rx_data   (rx_data_core),
    .ring_clk  (ring_clk_core),
    .ring_in   (ring_in_core),
    .ring_load (ring_load_core),
    .ring_out  (ring_out_core),
    .trigger   (trigger_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core),
    .tx_data   (tx_data_core),
    .tx_frame  (tx_frame_core)
  );

endmodule
