// ----------------------------------------------------------------------------
// latch_row.v : one row of kit latch cells
// ----------------------------------------------------------------------------

module latch_row #(
  parameter WIDTH = 28
) (
  input  wire             gate,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_latch
      sg13g2_dlhq_1 u_cell (
        .D    (data_in[index]),
        .GATE (gate),
        .Q    (data_out[index])
      );
    end
  endgenerate

endmodule
