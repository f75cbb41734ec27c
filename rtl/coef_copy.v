// ----------------------------------------------------------------------------
// coef_copy.v : latch copy of one profile's coefficients
// ----------------------------------------------------------------------------

module coef_copy (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write,
  input  wire [2:0]  write_row,
  input  wire [27:0] write_data,
  input  wire [2:0]  read_row,
  output wire [27:0] read_data
);

  wire [28*8-1:0] rows;

  // ==========================================================================
  // Rows
  // ==========================================================================
  // A row gate opens for the first half of the cycle after its enable, while
  // the read data register holds the new word, and the row closes on the
  // falling edge. The gates are open in scan shift, so the rows take the
  // shifted data then.
  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_row
      wire gated_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write & (write_row == row)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      latch_row #(
        .WIDTH (28)
      ) u_latch_row (
        .gate     (gated_clk),
        .data_in  (write_data),
        .data_out (rows[28*row +: 28])
      );
    end
  endgenerate

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  assign read_data = rows[28*read_row +: 28];

endmodule
