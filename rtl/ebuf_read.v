// ============================================================================
// ebuf_read.v : elastic buffer read side in the core domain
// ============================================================================

module ebuf_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_hold,
  input  wire        read_clear,
  input  wire        read,
  input  wire [3:0]  write_pointer_gray,
  input  wire [55:0] storage_flat,
  input  wire        overflow_toggle,
  input  wire        lane_aligned,
  output reg  [3:0]  read_pointer_gray,
  output reg         head_valid,
  output reg  [6:0]  head_entry,
  output reg         marker_visible,
  output reg         buffer_error,
  output wire        aligned_sync
);

  // --------------------------------------------------------------------------
  // Crossings from the lane
  // --------------------------------------------------------------------------

  wire [3:0] write_sync_gray;
  wire       overflow_sync;

  synchronizer #(.WIDTH(4)) u_sync_write_pointer (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer_gray),
    .sync_out (write_sync_gray)
  );

  synchronizer #(.WIDTH(1)) u_sync_overflow (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  synchronizer #(.WIDTH(1)) u_sync_aligned (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (lane_aligned),
    .sync_out (aligned_sync)
  );

  wire [3:0] write_sync;

  assign write_sync[3] = write_sync_gray[3];
  assign write_sync[2] = write_sync[3] ^ write_sync_gray[2];
  assign write_sync[1] = write_sync[2] ^ write_sync_gray[1];
  assign write_sync[0] = write_sync[1] ^ write_sync_gray[0];

  // --------------------------------------------------------------------------
  // Qualified read multiplexers
  // --------------------------------------------------------------------------

  reg  [3:0] read_pointer;
  reg  [3:0] write_seen;

  wire [3:0] read_pointer_step = read_pointer + 4'd1;
  wire [3:0] read_pointer_next = read ? read_pointer_step : read_pointer;
  wire       write_advanced    = (write_sync != write_seen);
  wire       start_at_write    = storage_flat[7*write_seen[2:0] + 6];

  // Both possible heads are looked up from registered pointers, so that the
  // late read strobe from the deskew only steers the last multiplexer.
  wire [6:0] entry_at_read   = storage_flat[7*read_pointer[2:0] +: 7];
  wire [6:0] entry_at_step   = storage_flat[7*read_pointer_step[2:0] +: 7];
  wire       valid_at_read   = (read_pointer != write_sync);
  wire       valid_at_step   = (read_pointer_step != write_sync);
  wire       head_valid_next = read ? valid_at_step : valid_at_read;

  // An entry is loaded only once the synchronized write pointer covers it,
  // so the storage flops are stable here although they are clocked by the lane.
  always @(posedge clk) begin
    if (head_valid_next)
      head_entry <= read ? entry_at_step : entry_at_read;
  end

  // --------------------------------------------------------------------------
  // Read pointer, head and marker visibility
  // --------------------------------------------------------------------------

  wire [3:0] occupancy       = write_sync - read_pointer;
  wire       occupancy_error = occupancy[3] && (occupancy[2:0] != 3'd0);
  wire       empty_read      = read && !head_valid;

  reg        occupancy_error_seen;
  reg        overflow_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer         <= 4'd0;
      read_pointer_gray    <= 4'd0;
      head_valid           <= 1'b0;
      write_seen           <= 4'd0;
      marker_visible       <= 1'b0;
      occupancy_error_seen <= 1'b0;
      overflow_seen        <= 1'b0;
      buffer_error         <= 1'b0;
    end else begin
      write_seen    <= write_sync;
      overflow_seen <= overflow_sync;

      // reads stop at once, the pointer moves to 0 only at the clear
      if (read_hold) begin
        if (read_clear) begin
          read_pointer       <= 4'd0;
          read_pointer_gray  <= 4'd0;
        end
        head_valid           <= 1'b0;
        marker_visible       <= 1'b0;
        occupancy_error_seen <= 1'b0;
        buffer_error         <= 1'b0;
      end else begin
        read_pointer         <= read_pointer_next;
        read_pointer_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        head_valid           <= head_valid_next;
        marker_visible       <= write_advanced && start_at_write;
        occupancy_error_seen <= occupancy_error;
        buffer_error         <= (occupancy_error && !occupancy_error_seen) ||
                                empty_read ||
                                (overflow_sync != overflow_seen);
      end
    end
  end

endmodule
