// ----------------------------------------------------------------------------
// checks_xcheck_reset_sync.v : reset synchronizer that never asserts
// ----------------------------------------------------------------------------

// A bad case for the reset check: the pin does not reach the flops, so every
// domain leaves its start state unknown.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage_meta;
  reg stage_sync;

  always @(posedge clk) begin
    stage_meta <= 1'b1;
    stage_sync <= stage_meta;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage_sync;

endmodule
