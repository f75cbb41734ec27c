// ============================================================================
// link.v : four lane receivers, elastic buffers and deskew
// ============================================================================

module link (
  input  wire        clk,
  input  wire        rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire [3:0]  rx_clk,
  input  wire [3:0]  rx_rst_n,
  input  wire [11:0] rx_data,
  input  wire [7:0]  release_offset,
  input  wire [3:0]  retrain_start,
  output wire [3:0]  retrain_busy,
  output wire [3:0]  lane_aligned,
  output wire        link_locked,
  output wire [3:0]  late_marker_event,
  output wire        loss_of_lock_event,
  output wire [3:0]  buffer_error_event,
  output wire [31:0] marker_positions,
  output wire [7:0]  frame_count,
  output wire        sample_valid,
  output wire [23:0] sample_data
);

  // With rst_n released at the pin 5 ns to 9 ns after the core clock edge
  // that launches a multiframe, that edge is F = 254 and a marker sent with
  // zero lane delay is first covered by the synchronized write pointer at
  // F = 16 (E0). The register file therefore resets RELEASE_OFFSET to
  // E0 + 38 = 54.

  wire [3:0]  lane_hold;
  wire [3:0]  lane_clear;
  wire [3:0]  lane_request;
  wire [3:0]  lane_ack;
  wire [3:0]  lane_state_aligned;
  wire [3:0]  overflow_toggle;
  wire [15:0] write_pointer_gray;
  wire [15:0] read_pointer_gray;
  wire [223:0] storage_flat;

  wire [3:0]  head_valid;
  wire [27:0] head_entries;
  wire [3:0]  marker_visible;
  wire [3:0]  lane_read;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

      // ----------------------------------------------------------------------
      // Lane domain
      // ----------------------------------------------------------------------

      lane_rx u_lane_rx (
        .rx_clk             (rx_clk[lane]),
        .rx_rst_n           (rx_rst_n[lane]),
        .rx_data            (rx_data[3*lane +: 3]),
        .retrain_request    (lane_request[lane]),
        .read_pointer_gray  (read_pointer_gray[4*lane +: 4]),
        .retrain_ack        (lane_ack[lane]),
        .aligned            (lane_state_aligned[lane]),
        .overflow_toggle    (overflow_toggle[lane]),
        .write_pointer_gray (write_pointer_gray[4*lane +: 4]),
        .storage_flat       (storage_flat[56*lane +: 56])
      );

      // ----------------------------------------------------------------------
      // Core side of the lane
      // ----------------------------------------------------------------------

      retrain_control u_retrain (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (retrain_start[lane]),
        .lane_ack (lane_ack[lane]),
        .request  (lane_request[lane]),
        .hold     (lane_hold[lane]),
        .clear    (lane_clear[lane])
      );

      ebuf_read u_ebuf_read (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_hold          (lane_hold[lane]),
        .read_clear         (lane_clear[lane]),
        .read               (lane_read[lane]),
        .write_pointer_gray (write_pointer_gray[4*lane +: 4]),
        .storage_flat       (storage_flat[56*lane +: 56]),
        .overflow_toggle    (overflow_toggle[lane]),
        .lane_aligned       (lane_state_aligned[lane]),
        .read_pointer_gray  (read_pointer_gray[4*lane +: 4]),
        .head_valid         (head_valid[lane]),
        .head_entry         (head_entries[7*lane +: 7]),
        .marker_visible     (marker_visible[lane]),
        .buffer_error       (buffer_error_event[lane]),
        .aligned_sync       (lane_aligned[lane])
      );

    end
  endgenerate

  assign retrain_busy = lane_hold;

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------

  deskew u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en            (scan_en),
`endif
    .release_offset     (release_offset),
    .lane_mask          (lane_hold),
    .head_valid         (head_valid),
    .head_entries       (head_entries),
    .marker_visible     (marker_visible),
    .buffer_error       (buffer_error_event),
    .read               (lane_read),
    .link_locked        (link_locked),
    .late_marker_event  (late_marker_event),
    .loss_of_lock_event (loss_of_lock_event),
    .marker_positions   (marker_positions),
    .frame_count        (frame_count),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data)
  );

endmodule
