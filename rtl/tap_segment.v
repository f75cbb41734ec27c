// ----------------------------------------------------------------------------
// tap_segment.v : eight bins of the tap line
// ----------------------------------------------------------------------------

module tap_segment (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         clear,
  input  wire         shift,
  input  wire [23:0]  sample_in,
  output wire [191:0] taps,
  output wire [23:0]  oldest
);

  wire        gated_clk;
  reg [191:0] line;

  // The line moves once per output sample, so it runs on a gated clock. The
  // clear also opens the gate.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift | clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (clear)
      line <= 192'd0;
    else
      line <= {line[167:0], sample_in};
  end

  assign taps   = line;
  assign oldest = line[191:168];

endmodule
