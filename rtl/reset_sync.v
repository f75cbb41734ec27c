// ----------------------------------------------------------------------------
// reset_sync.v : reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage_meta;
  reg stage_sync;

  // asynchronous assertion, release after two edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_meta <= 1'b0;
      stage_sync <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_sync <= stage_meta;
    end
  end

  // The pin drives the reset net directly in test mode so that scan
  // patterns control every flop's reset. The bypass is a kit multiplexer,
  // because synthesis would otherwise merge the pin into the functional
  // reset with an AND gate and leave an unsynchronized path in every mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_sync),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
