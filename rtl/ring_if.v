// ----------------------------------------------------------------------------
// ring_if.v : register ring shift register and frame hand-off
// ----------------------------------------------------------------------------

module ring_if (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire        ring_in,
  input  wire        ring_load,
  output wire        ring_out,
  output wire        request_toggle,
  output wire [47:0] request_frame,
  input  wire        ack_toggle,
  input  wire [47:0] response
);

  reg  [47:0] shift_reg;
  reg  [47:0] hold_reg;
  reg         request_flag;
  wire        ack_sync;
  wire        ack_done;

  // ============================================================================
  // Acknowledge crossing
  // ============================================================================

  synchronizer u_sync_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // The response fields are stable once the acknowledge matches the request.
  // A frame still open at the next load returns zeros, so ACK reads 0.
  assign ack_done = (ack_sync == request_flag);

  // ============================================================================
  // Frame shift, hold and request
  // ============================================================================

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg    <= 48'd0;
      request_flag <= 1'b0;
    end else if (ring_load) begin
      shift_reg    <= ack_done ? response : 48'd0;
      request_flag <= ~request_flag;
    end else begin
      shift_reg    <= {shift_reg[46:0], ring_in};
    end
  end

  // held frame, read by the core after the request toggle
`ifdef COCOON_LOW_POWER
  // ring_load reaches the gate straight from its pad, so the gate's enable
  // check carries the input delay of the ring port.
  wire hold_clk;

  clock_gate u_gate_hold (
    .clk         (ring_clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_reg <= shift_reg;
  end
`else
  always @(posedge ring_clk) begin
    if (ring_load)
      hold_reg <= shift_reg;
  end
`endif

  assign ring_out       = shift_reg[47];
  assign request_toggle = request_flag;
  assign request_frame  = hold_reg;

endmodule
