// ----------------------------------------------------------------------------
// synchronizer.v : two-flop synchronizer for clock-domain crossings
// ----------------------------------------------------------------------------

module synchronizer #(
  parameter             WIDTH       = 1,
  parameter [WIDTH-1:0] RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] stage_meta;
  reg [WIDTH-1:0] stage_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_meta <= RESET_VALUE;
      stage_sync <= RESET_VALUE;
    end else begin
      stage_meta <= async_in;
      stage_sync <= stage_meta;
    end
  end

  assign sync_out = stage_sync;

endmodule
