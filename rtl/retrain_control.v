// ============================================================================
// retrain_control.v : lane retrain handshake, core side
// ============================================================================

module retrain_control (
  input  wire clk,
  input  wire rst_n,
  input  wire start,
  input  wire lane_ack,
  output reg  request,
  output reg  hold,
  output wire clear
);

  wire ack_sync;

  synchronizer #(.WIDTH(1)) u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (lane_ack),
    .sync_out (ack_sync)
  );

  // The read pointer is cleared only once the acknowledge shows that the lane
  // is in reset, because a lane that still writes could see the pointer jump
  // back and flag a false overflow. hold stops the reads and masks the lane
  // in the deskew from the start until the acknowledge has fallen again.
  assign clear = hold && request && ack_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      hold    <= 1'b0;
    end else if (!hold) begin
      if (start) begin
        request <= 1'b1;
        hold    <= 1'b1;
      end
    end else if (request) begin
      if (ack_sync)
        request <= 1'b0;
    end else if (!ack_sync) begin
      hold <= 1'b0;
    end
  end

endmodule
