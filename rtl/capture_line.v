// ----------------------------------------------------------------------------
// capture_line.v : range delay line on the capture memory
// ----------------------------------------------------------------------------

module capture_line (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire        sample_valid,
  input  wire [23:0] sample_data,
  input  wire        read_strobe,
  input  wire        ring_strobe,
  input  wire [11:0] delay,
  output reg  [23:0] delayed_sample,
  output reg         tap_shift,
  input  wire        cap_req,
  input  wire        cap_write,
  input  wire [11:0] cap_addr,
  input  wire [31:0] cap_wdata,
  output reg         cap_done,
  output reg  [31:0] cap_rdata
);

  reg  [11:0] write_location;
  reg         wrapped;
  wire [11:0] next_location = write_location + 12'd1;
  wire [11:0] read_location = write_location - 12'd1 - delay;
  wire        read_in_range = wrapped | (write_location > delay);

  reg         ring_pending;
  reg         ring_write;
  reg  [11:0] ring_address;
  reg  [31:0] ring_data;

  reg         memory_select;
  reg         memory_write;
  reg  [10:0] memory_address;
  reg         memory_ring;
  reg         memory_half;
  reg  [31:0] memory_value;
  wire [63:0] memory_data;
  wire [63:0] memory_mask;
  wire [63:0] read_data;
  wire        memory_read = memory_select & ~memory_write;

  reg         stream_issued;
  reg         stream_wait;
  reg         stream_ready;
  reg         stream_half;
  reg         stream_in_range;
  reg         ring_issued;
  reg         ring_wait;
  reg         ring_ready;
  wire        take_write;
  wire        take_read;
  wire        take_ring;

  // ==========================================================================
  // Ring request
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_pending <= 1'b0;
    else if (cap_req)
      ring_pending <= 1'b1;
    else if (take_ring)
      ring_pending <= 1'b0;
  end

`ifdef COCOON_LOW_POWER
  wire request_clk;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (cap_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    ring_write   <= cap_write;
    ring_address <= cap_addr;
    ring_data    <= cap_wdata;
  end
`else
  always @(posedge clk) begin
    if (cap_req) begin
      ring_write   <= cap_write;
      ring_address <= cap_addr;
      ring_data    <= cap_wdata;
    end
  end
`endif

  // ==========================================================================
  // Access schedule
  // ==========================================================================
  // Per slot: sample write, delayed read, one idle cycle, then the ring access.
  // Read data are taken two edges after the read, so no access may follow a
  // read directly.
  assign take_write = ~memory_read & sample_valid & ~reset;
  assign take_read  = ~memory_read & ~sample_valid & read_strobe & ~reset;
  assign take_ring  = ~memory_read & ~take_write & ~take_read & ring_strobe & ring_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write  <= 1'b0;
      stream_issued <= 1'b0;
      ring_issued   <= 1'b0;
    end else begin
      memory_select <= take_write | take_read | take_ring;
      memory_write  <= take_write | (take_ring & ring_write);
      stream_issued <= take_read;
      ring_issued   <= take_ring;
    end
  end

`ifdef COCOON_LOW_POWER
  wire address_clk;
  wire value_clk;

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (take_write | take_read | take_ring),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (take_write | take_ring),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always @(posedge address_clk) begin
    if (take_write)
      memory_address <= write_location[11:1];
    else if (take_read)
      memory_address <= read_location[11:1];
    else
      memory_address <= ring_address[11:1];
  end

  always @(posedge value_clk) begin
    if (take_write) begin
      memory_half  <= write_location[0];
      memory_ring  <= 1'b0;
      memory_value <= {8'd0, sample_data};
    end else begin
      memory_half  <= ring_address[0];
      memory_ring  <= 1'b1;
      memory_value <= ring_data;
    end
  end
`else
  always @(posedge clk) begin
    if (take_write) begin
      memory_address <= write_location[11:1];
      memory_half    <= write_location[0];
      memory_ring    <= 1'b0;
      memory_value   <= {8'd0, sample_data};
    end else if (take_read) begin
      memory_address <= read_location[11:1];
    end else if (take_ring) begin
      memory_address <= ring_address[11:1];
      memory_half    <= ring_address[0];
      memory_ring    <= 1'b1;
      memory_value   <= ring_data;
    end
  end
`endif

  always @(posedge clk) begin
    if (take_read) begin
      stream_half     <= read_location[0];
      stream_in_range <= read_in_range;
    end
  end

  // ==========================================================================
  // Write location
  // ==========================================================================
`ifdef COCOON_LOW_POWER
  wire location_clk;

  clock_gate u_gate_location (
    .clk         (clk),
    .enable      (reset | take_write),
    .test_enable (scan_en),
    .gated_clk   (location_clk)
  );

  always @(posedge location_clk) begin
    if (reset) begin
      write_location <= 12'd0;
      wrapped        <= 1'b0;
    end else begin
      write_location <= next_location;
      wrapped        <= wrapped | (next_location == 12'd0);
    end
  end
`else
  always @(posedge clk) begin
    if (reset) begin
      write_location <= 12'd0;
      wrapped        <= 1'b0;
    end else if (take_write) begin
      write_location <= next_location;
      wrapped        <= wrapped | (next_location == 12'd0);
    end
  end
`endif

  // ==========================================================================
  // Memory words
  // ==========================================================================
  // A sample at an odd location also clears bits [63:48], so the upper half
  // of a word reads zero above the sample once the stream has written it.
  assign memory_data = memory_ring ? {memory_value, memory_value}
                                   : {16'd0, memory_value[23:0], memory_value[23:0]};

  assign memory_mask = memory_ring ? (memory_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
                                   : (memory_half ? {{40{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}});

  capture_memory u_capture_memory (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .write_mask (memory_mask),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read data, two edges after the read
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_wait  <= 1'b0;
      stream_ready <= 1'b0;
      tap_shift    <= 1'b0;
      ring_wait    <= 1'b0;
      ring_ready   <= 1'b0;
      cap_done     <= 1'b0;
    end else begin
      stream_wait  <= stream_issued;
      stream_ready <= stream_wait & ~reset;
      tap_shift    <= stream_ready & ~reset;
      ring_wait    <= ring_issued;
      ring_ready   <= ring_wait;
      cap_done     <= ring_ready;
    end
  end

`ifdef COCOON_LOW_POWER
  wire stream_clk;
  wire response_clk;

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_ready),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (ring_ready & ~ring_write),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge stream_clk) begin
    delayed_sample <= stream_in_range ? (stream_half ? read_data[47:24] : read_data[23:0]) : 24'd0;
  end

  always @(posedge response_clk) begin
    cap_rdata <= memory_half ? read_data[63:32] : read_data[31:0];
  end
`else
  always @(posedge clk) begin
    if (stream_ready)
      delayed_sample <= stream_in_range ? (stream_half ? read_data[47:24] : read_data[23:0]) : 24'd0;
  end

  always @(posedge clk) begin
    if (ring_ready && !ring_write)
      cap_rdata <= memory_half ? read_data[63:32] : read_data[31:0];
  end
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================
  no_access_after_read : assert property (@(posedge clk) disable iff (!rst_n)
    memory_read |=> !memory_select);

endmodule
