// ----------------------------------------------------------------------------
// capture_memory.v : 2048x64 capture SRAM wrapper
// ----------------------------------------------------------------------------

module capture_memory (
  input  wire        clk,
  input  wire        select,
  input  wire        write,
  input  wire [10:0] address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask,
  output wire [63:0] read_data
);

  // Read enable is low on writes so that the output register keeps the last
  // read word.
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
