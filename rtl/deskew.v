// ============================================================================
// deskew.v : frame counter, lane release, lock and sample rebuild
// ============================================================================

module deskew (
  input  wire        clk,
  input  wire        rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire [7:0]  release_offset,
  input  wire [3:0]  lane_mask,
  input  wire [3:0]  head_valid,
  input  wire [27:0] head_entries,
  input  wire [3:0]  marker_visible,
  input  wire [3:0]  buffer_error,
  output wire [3:0]  read,
  output reg         link_locked,
  output reg  [3:0]  late_marker_event,
  output reg         loss_of_lock_event,
  output wire [31:0] marker_positions,
  output reg  [7:0]  frame_count,
  output reg         sample_valid,
  output reg  [23:0] sample_data
);

  localparam [7:0] WINDOW_FIRST = 8'd3;
  localparam [7:0] WINDOW_LAST  = 8'd42;

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------

  wire [7:0] frame_next     = frame_count + 8'd1;
  wire [7:0] frame_previous = frame_count - 8'd1;

  reg        release_now;
  reg        read_phase;

  // The comparisons with R are made a cycle ahead to keep them off the path
  // from the buffer heads through the read strobes back to the heads.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 8'd0;
      release_now <= 1'b0;
      read_phase  <= 1'b0;
    end else begin
      frame_count <= frame_next;
      release_now <= (frame_next == release_offset);
      read_phase  <= (frame_next[2:0] == release_offset[2:0]);
    end
  end

  wire       any_mask = |lane_mask;

  // --------------------------------------------------------------------------
  // Marker hold per lane
  // --------------------------------------------------------------------------

  reg  [7:0] position [0:3];
  reg  [3:0] in_window;
  reg  [3:0] keep;

  wire [3:0] head_start;
  wire [3:0] ready;
  wire [3:0] discard;
  wire [3:0] late;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

      // marker_visible comes one cycle after the pointer first covers the
      // marker, so its position is the previous frame count
      wire [7:0] marker_frame = marker_visible[lane] ? frame_previous : position[lane];
      wire [7:0] offset       = release_offset - marker_frame;
      wire [7:0] elapsed_next = frame_next - marker_frame;
      wire       window_next  = (offset >= WINDOW_FIRST) && (offset <= WINDOW_LAST);

      wire       head_marker  = head_valid[lane] && head_start[lane];
      wire       judged       = head_marker && !marker_visible[lane] && !lane_mask[lane];
      wire       held         = head_marker && !lane_mask[lane] && (marker_visible[lane] || keep[lane]);

      assign head_start[lane] = head_entries[7*lane + 6];
      assign ready[lane]      = judged && keep[lane];

      // Until lock every other word at the head is dropped, one per cycle. A
      // marker is kept from the cycle after it shows until its release point
      // has passed, and judged one cycle late, when its window flag is ready.
      assign discard[lane] = !link_locked && !lane_mask[lane] && head_valid[lane] && !held;
      assign late[lane]    = !link_locked && judged && !in_window[lane];

`ifdef COCOON_LOW_POWER
      // The reset also opens the gate, because a two-state simulation that
      // starts with rst_n low sees no falling edge to reset the position.
      wire position_clk;

      clock_gate u_gate_position (
        .clk         (clk),
        .enable      (!rst_n || marker_visible[lane]),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
      );

      always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n)
          position[lane] <= 8'd0;
        else
          position[lane] <= frame_previous;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          in_window[lane] <= 1'b0;
          keep[lane]      <= 1'b0;
        end else begin
          in_window[lane] <= window_next;
          keep[lane]      <= window_next && (elapsed_next <= offset);
        end
      end
`else
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          position[lane]  <= 8'd0;
          in_window[lane] <= 1'b0;
          keep[lane]      <= 1'b0;
        end else begin
          if (marker_visible[lane])
            position[lane] <= frame_previous;
          in_window[lane] <= window_next;
          keep[lane]      <= window_next && (elapsed_next <= offset);
        end
      end
`endif

      assign marker_positions[8*lane +: 8] = position[lane];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lock and lane reads
  // --------------------------------------------------------------------------

  wire       lock_now    = !link_locked && !any_mask && release_now && (&ready);
  wire       locked_read = link_locked && read_phase;
  wire       lanes_read  = lock_now || locked_read;

  wire [3:0] start_expected = {4{release_now}};
  wire       check_fail     = locked_read &&
                              ((head_valid != 4'hF) || (head_start != start_expected));
  wire       error_fail     = link_locked && (|buffer_error);
  wire       lock_fail      = check_fail || error_fail;

  assign read = {4{lanes_read}} | discard;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_locked        <= 1'b0;
      late_marker_event  <= 4'd0;
      loss_of_lock_event <= 1'b0;
    end else begin
      late_marker_event <= late;

      if (lock_now)
        link_locked <= 1'b1;
      else if (lock_fail || any_mask)
        link_locked <= 1'b0;

      loss_of_lock_event <= lock_fail && !any_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Sample rebuild
  // --------------------------------------------------------------------------

  wire        sample_good = lock_now || (locked_read && !lock_fail && !any_mask);
  wire [23:0] rebuilt     = {head_entries[5:0], head_entries[12:7], head_entries[19:14], head_entries[26:21]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= read_phase;
  end

`ifdef COCOON_LOW_POWER
  wire sample_clk;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (read_phase),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    sample_data <= sample_good ? rebuilt : 24'd0;
  end
`else
  always @(posedge clk) begin
    if (read_phase)
      sample_data <= sample_good ? rebuilt : 24'd0;
  end
`endif

endmodule
