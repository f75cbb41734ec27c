// ============================================================================
// retrain_control.v : lane retrain handshake, core side
// ============================================================================

module retrain_control (
  input  wire clk,
  input  wire rst_n,
  input  wire start,
  input  wire lane_ack,
  output reg  request,
  output reg  hold
);

  wire ack_sync;

  synchronizer #(.WIDTH(1)) u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (lane_ack),
    .sync_out (ack_sync)
  );

  // hold masks the lane in the deskew and keeps its read side at pointer 0
  // from the start until the acknowledge has fallen again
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
