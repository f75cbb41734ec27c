// ============================================================================
// lane_rx.v : lane receiver and elastic buffer write side
// ============================================================================

module lane_rx (
  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire [2:0]  rx_data,
  input  wire        retrain_request,
  input  wire [3:0]  read_pointer_gray,
  output reg         retrain_ack,
  output reg         aligned,
  output reg         overflow_toggle,
  output reg  [3:0]  write_pointer_gray,
  output wire [55:0] storage_flat
);

  localparam [5:0] TRAIN     = 6'b101100;
  localparam [5:0] MARK      = 6'b010011;

  localparam [1:0] SEARCH    = 2'd0;
  localparam [1:0] MARK_WAIT = 2'd1;
  localparam [1:0] ALIGNED   = 2'd2;

  // --------------------------------------------------------------------------
  // DDR capture
  // --------------------------------------------------------------------------

  // The first half-word is taken on the falling edge and moved to the rising
  // edge at once, so that every later stage runs on the rising edge only.
  reg [2:0] fall_capture;
  reg [2:0] fall_retimed;
  reg [2:0] rise_capture;
  reg [2:0] rise_previous;

  always @(negedge rx_clk) begin
    fall_capture <= rx_data;
  end

  always @(posedge rx_clk) begin
    fall_retimed  <= fall_capture;
    rise_capture  <= rx_data;
    rise_previous <= rise_capture;
  end

  // candidate words for the two half-word alignments
  wire [5:0] word_even = {fall_retimed, rise_capture};
  wire [5:0] word_odd  = {rise_previous, fall_retimed};

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  wire       lane_reset;
  wire [3:0] read_sync_gray;

  synchronizer #(.WIDTH(1)) u_sync_request (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (retrain_request),
    .sync_out (lane_reset)
  );

  synchronizer #(.WIDTH(4)) u_sync_read_pointer (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_sync_gray)
  );

  // The core clears its read pointer in the same edge as it drops the
  // request, so the synchronizer can hold a half-taken jump in the first
  // cycle after the lane reset. The pointer is read as 0 while the
  // acknowledge is high, which covers that cycle, as if the synchronizer
  // had been cleared with the lane.
  wire [3:0] read_gray = retrain_ack ? 4'd0 : read_sync_gray;
  wire [3:0] read_sync;

  assign read_sync[3] = read_gray[3];
  assign read_sync[2] = read_sync[3] ^ read_gray[2];
  assign read_sync[1] = read_sync[2] ^ read_gray[1];
  assign read_sync[0] = read_sync[1] ^ read_gray[0];

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      retrain_ack <= 1'b0;
    else
      retrain_ack <= lane_reset;
  end

  // --------------------------------------------------------------------------
  // Alignment and marker search
  // --------------------------------------------------------------------------

  reg  [1:0] state;
  reg        alignment;
  reg  [1:0] train_count_even;
  reg  [1:0] train_count_odd;
  reg  [4:0] word_count;
  reg  [3:0] write_pointer;

  wire [5:0] word        = alignment ? word_odd : word_even;
  wire       found_mark  = (state == MARK_WAIT) && (word == MARK);
  wire       write       = !lane_reset && (found_mark || (state == ALIGNED));
  wire       frame_start = found_mark || (word_count == 5'd0);

  wire [3:0] write_pointer_next = write_pointer + 4'd1;
  wire [3:0] fill               = write_pointer - read_sync;

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state              <= SEARCH;
      aligned            <= 1'b0;
      alignment          <= 1'b0;
      train_count_even   <= 2'd0;
      train_count_odd    <= 2'd0;
      word_count         <= 5'd0;
      write_pointer      <= 4'd0;
      write_pointer_gray <= 4'd0;
      overflow_toggle    <= 1'b0;
    end else if (lane_reset) begin
      state              <= SEARCH;
      aligned            <= 1'b0;
      alignment          <= 1'b0;
      train_count_even   <= 2'd0;
      train_count_odd    <= 2'd0;
      word_count         <= 5'd0;
      write_pointer      <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else begin

      // search both alignments for four TRAIN words in a row
      if (state == SEARCH) begin
        if (word_even == TRAIN)
          train_count_even <= train_count_even + 2'd1;
        else
          train_count_even <= 2'd0;

        if (word_odd == TRAIN)
          train_count_odd <= train_count_odd + 2'd1;
        else
          train_count_odd <= 2'd0;

        if ((word_even == TRAIN) && (train_count_even == 2'd3)) begin
          state     <= MARK_WAIT;
          alignment <= 1'b0;
        end else if ((word_odd == TRAIN) && (train_count_odd == 2'd3)) begin
          state     <= MARK_WAIT;
          alignment <= 1'b1;
        end
      end

      // wait for the marker in the fixed alignment
      if (state == MARK_WAIT) begin
        train_count_even <= 2'd0;
        train_count_odd  <= 2'd0;

        if (word == MARK) begin
          state   <= ALIGNED;
          aligned <= 1'b1;
        end else if (word != TRAIN) begin
          state <= SEARCH;
        end
      end

      // word counter from the marker
      if (write)
        word_count <= frame_start ? 5'd1 : word_count + 5'd1;

      // The overflow crosses as a toggle, one change for every write into a
      // full buffer, so that a second overflow is reported as well. A lane
      // reset leaves it alone, so a retrain never changes it.
      if (write) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        if (fill == 4'd8)
          overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer storage
  // --------------------------------------------------------------------------

  reg [6:0] storage [0:7];

  always @(posedge rx_clk) begin
    if (write)
      storage[write_pointer[2:0]] <= {frame_start, word};
  end

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      assign storage_flat[7*entry +: 7] = storage[entry];
    end
  endgenerate

endmodule
