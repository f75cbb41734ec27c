// ----------------------------------------------------------------------------
// echo_sum.v : engine sum, output shift and saturation
// ----------------------------------------------------------------------------

module echo_sum #(
  parameter NUM_ENGINES = 5
) (
  input  wire                      clk,
  input  wire [28*NUM_ENGINES-1:0] engine_results,
  input  wire [4:0]                shift,
  output reg  [12:0]               total
);

  localparam PAIRS = (NUM_ENGINES + 1) / 2;

  reg signed [28:0] pair_sum [0:PAIRS-1];
  reg signed [31:0] rounded;
  reg signed [31:0] rounded_next;
  reg signed [31:0] round_bit;
  wire signed [31:0] shifted = rounded >>> shift;
  integer pair;

  wire signed [27:0] engine_value [0:2*PAIRS-1];

  genvar engine;
  generate
    for (engine = 0; engine < 2 * PAIRS; engine = engine + 1) begin : g_engine
      if (engine < NUM_ENGINES) begin : g_used
        assign engine_value[engine] = engine_results[28*engine +: 28];
      end else begin : g_spare
        assign engine_value[engine] = 28'sd0;
      end
    end
  endgenerate

  // ==========================================================================
  // Engine pairs
  // ==========================================================================
  always @(posedge clk) begin
    for (pair = 0; pair < PAIRS; pair = pair + 1)
      pair_sum[pair] <= engine_value[2*pair] + engine_value[2*pair+1];
  end

  // ==========================================================================
  // Total with the rounding bit
  // ==========================================================================
  always @(*) begin
    round_bit    = (shift == 5'd0) ? 32'sd0 : (32'sd1 <<< (shift - 5'd1));
    rounded_next = round_bit;
    for (pair = 0; pair < PAIRS; pair = pair + 1)
      rounded_next = rounded_next + pair_sum[pair];
  end

  always @(posedge clk) begin
    rounded <= rounded_next;
  end

  // ==========================================================================
  // Shift and saturate to 13 bits
  // ==========================================================================
  always @(posedge clk) begin
    if (shifted > 32'sd4095)
      total <= 13'h0fff;
    else if (shifted < -32'sd4096)
      total <= 13'h1000;
    else
      total <= shifted[12:0];
  end

endmodule
