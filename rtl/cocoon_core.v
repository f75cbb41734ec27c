// ----------------------------------------------------------------------------
// cocoon_core.v : core logic inside the pad ring
// ----------------------------------------------------------------------------

module cocoon_core #(
  parameter NUM_ENGINES = 4
) (
  input  wire        core_clk,
  input  wire [3:0]  rx_clk,
  input  wire [11:0] rx_data,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_load,
  output wire        ring_out,
  input  wire        trigger,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  output wire [2:0]  tx_data,
  output wire        tx_frame
);

  // ============================================================================
  // Reset synchronizers
  // ============================================================================

  wire        core_rst_n;
  wire [3:0]  rx_rst_n;
  wire        ring_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_rx0 (
    .clk       (rx_clk[0]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[0])
  );

  reset_sync u_reset_sync_rx1 (
    .clk       (rx_clk[1]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[1])
  );

  reset_sync u_reset_sync_rx2 (
    .clk       (rx_clk[2]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[2])
  );

  reset_sync u_reset_sync_rx3 (
    .clk       (rx_clk[3]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[3])
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // ============================================================================
  // Link
  // ============================================================================

  wire [7:0]  release_offset;
  wire [3:0]  retrain_start;
  wire [3:0]  retrain_busy;
  wire [3:0]  lane_aligned;
  wire        link_locked;
  wire [3:0]  late_marker_event;
  wire        loss_of_lock_event;
  wire [3:0]  buffer_error_event;
  wire [31:0] marker_positions;
  wire [7:0]  frame_count;
  wire        sample_valid;
  wire [23:0] sample_data;

  link u_link (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en            (scan_en),
`endif
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data            (rx_data),
    .release_offset     (release_offset),
    .retrain_start      (retrain_start),
    .retrain_busy       (retrain_busy),
    .lane_aligned       (lane_aligned),
    .link_locked        (link_locked),
    .late_marker_event  (late_marker_event),
    .loss_of_lock_event (loss_of_lock_event),
    .buffer_error_event (buffer_error_event),
    .marker_positions   (marker_positions),
    .frame_count        (frame_count),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data)
  );

  // ============================================================================
  // Echo datapath
  // ============================================================================

  wire        run;
  wire        dp_reset;
  wire [11:0] range_delay;
  wire [4:0]  output_shift;
  wire [31:0] doppler_step;
  wire [5:0]  profile_first;
  wire [5:0]  profile_last;
  wire        profile_write;
  wire [5:0]  profile_value;
  wire [5:0]  profile_current;
  wire [15:0] trigger_count;

  wire        coef_req;
  wire        coef_write;
  wire [11:0] coef_addr;
  wire [31:0] coef_wdata;
  wire        coef_done;
  wire [31:0] coef_rdata;
  wire        cap_req;
  wire        cap_write;
  wire [11:0] cap_addr;
  wire [31:0] cap_wdata;
  wire        cap_done;
  wire [31:0] cap_rdata;

  echo_path #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_echo_path (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .run             (run),
    .dp_reset        (dp_reset),
    .range_delay     (range_delay),
    .output_shift    (output_shift),
    .doppler_step    (doppler_step),
    .profile_first   (profile_first),
    .profile_last    (profile_last),
    .profile_write   (profile_write),
    .profile_value   (profile_value),
    .trigger         (trigger),
    .profile_current (profile_current),
    .trigger_count   (trigger_count),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .cap_req         (cap_req),
    .cap_write       (cap_write),
    .cap_addr        (cap_addr),
    .cap_wdata       (cap_wdata),
    .cap_done        (cap_done),
    .cap_rdata       (cap_rdata),
    .tx_data         (tx_data),
    .tx_frame        (tx_frame)
  );

  // ============================================================================
  // Register ring and register file
  // ============================================================================

  wire        request_toggle;
  wire [47:0] request_frame;
  wire        ack_toggle;
  wire [47:0] response;

  ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en        (scan_en),
`endif
    .ring_in        (ring_in),
    .ring_load      (ring_load),
    .ring_out       (ring_out),
    .request_toggle (request_toggle),
    .request_frame  (request_frame),
    .ack_toggle     (ack_toggle),
    .response       (response)
  );

  reg_file #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en            (scan_en),
`endif
    .request_toggle     (request_toggle),
    .request_frame      (request_frame),
    .ack_toggle         (ack_toggle),
    .response           (response),
    .release_offset     (release_offset),
    .retrain_start      (retrain_start),
    .retrain_busy       (retrain_busy),
    .lane_aligned       (lane_aligned),
    .link_locked        (link_locked),
    .late_marker_event  (late_marker_event),
    .loss_of_lock_event (loss_of_lock_event),
    .buffer_error_event (buffer_error_event),
    .marker_positions   (marker_positions),
    .frame_count        (frame_count),
    .run                (run),
    .dp_reset           (dp_reset),
    .range_delay        (range_delay),
    .output_shift       (output_shift),
    .doppler_step       (doppler_step),
    .profile_first      (profile_first),
    .profile_last       (profile_last),
    .profile_write      (profile_write),
    .profile_value      (profile_value),
    .profile_current    (profile_current),
    .trigger_count      (trigger_count),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .cap_req            (cap_req),
    .cap_write          (cap_write),
    .cap_addr           (cap_addr),
    .cap_wdata          (cap_wdata),
    .cap_done           (cap_done),
    .cap_rdata          (cap_rdata)
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // The chains are stitched into the netlist, which drives scan_out from the
  // chain ends gated by test_mode. scan_in has no load before stitching.
  assign scan_out = 4'b0000;

endmodule
