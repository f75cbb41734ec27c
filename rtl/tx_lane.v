// ----------------------------------------------------------------------------
// tx_lane.v : output sample to eight 3-bit words
// ----------------------------------------------------------------------------

module tx_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset,
  input  wire        load,
  input  wire [23:0] echo,
  output reg  [2:0]  tx_data,
  output reg         tx_frame
);

  reg [20:0] remaining;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data   <= 3'd0;
      tx_frame  <= 1'b0;
      remaining <= 21'd0;
    end else if (reset) begin
      tx_data   <= 3'd0;
      tx_frame  <= 1'b0;
      remaining <= 21'd0;
    end else if (load) begin
      tx_data   <= echo[23:21];
      tx_frame  <= 1'b1;
      remaining <= echo[20:0];
    end else begin
      tx_data   <= remaining[20:18];
      tx_frame  <= 1'b0;
      remaining <= {remaining[17:0], 3'd0};
    end
  end

endmodule
