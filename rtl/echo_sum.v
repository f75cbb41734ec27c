// ----------------------------------------------------------------------------
// echo_sum.v : engine sum, output shift and saturation
// ----------------------------------------------------------------------------

module echo_sum #(
  parameter NUM_ENGINES = 4
) (
  input  wire                      clk,
  input  wire [28*NUM_ENGINES-1:0] engine_results,
  input  wire [4:0]                shift,
  output reg  [12:0]               total
);

  localparam PAIRS = (NUM_ENGINES + 1) / 2;

  reg signed [28:0] pair_sum [0:PAIRS-1];
  reg signed [30:0] total_sum;
  reg signed [30:0] total_next;
  wire signed [31:0] doubled = {total_sum, 1'b0};
  wire signed [31:0] scaled  = doubled >>> shift;
  reg        [13:0] scaled_low;
  reg               above_range;
  reg               below_range;
  wire       [13:0] rounded = scaled_low + 14'd1;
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
  // Total
  // ==========================================================================
  always @(*) begin
    total_next = 31'sd0;
    for (pair = 0; pair < PAIRS; pair = pair + 1)
      total_next = total_next + pair_sum[pair];
  end

  always @(posedge clk) begin
    total_sum <= total_next;
  end

  // ==========================================================================
  // Output shift
  // ==========================================================================
  // The total is shifted one place less than the output shift, so rounding
  // is an increment and a final halving, (2S >>> k + 1) >>> 1. This equals
  // (S + 2^(k-1)) >>> k for k > 0 and S for k = 0.
  always @(posedge clk) begin
    scaled_low  <= scaled[13:0];
    above_range <= (scaled > 32'sd8190);
    below_range <= (scaled < -32'sd8193);
  end

  // ==========================================================================
  // Round and saturate to 13 bits
  // ==========================================================================
  always @(posedge clk) begin
    if (above_range)
      total <= 13'h0fff;
    else if (below_range)
      total <= 13'h1000;
    else
      total <= rounded[13:1];
  end

endmodule
