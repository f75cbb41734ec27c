// ----------------------------------------------------------------------------
// conv_engine.v : complex multiply-accumulate over eight bins
// ----------------------------------------------------------------------------

module conv_engine (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        tap_shift,
  input  wire [23:0] tap_in,
  output wire [23:0] tap_out,
  input  wire        start,
  input  wire [31:0] coefficient,
  output reg  [27:0] result_i,
  output reg  [27:0] result_q
);

  wire [191:0] taps;

  reg  [2:0]  bin_count;
  wire [2:0]  bin = start ? 3'd0 : bin_count;
  reg  [23:0] tap;
  reg         first_tap;

  wire signed [11:0] tap_i  = tap[23:12];
  wire signed [11:0] tap_q  = tap[11:0];
  wire signed [11:0] coef_i = coefficient[11:0];
  wire signed [11:0] coef_q = coefficient[23:12];
  reg  signed [23:0] product_ii;
  reg  signed [23:0] product_qq;
  reg  signed [23:0] product_iq;
  reg  signed [23:0] product_qi;
  reg         [3:0]  product_shift;
  reg                first_product;

  reg  signed [24:0] sum_i;
  reg  signed [24:0] sum_q;
  reg         [3:0]  sum_shift;
  reg                first_sum;

  reg  signed [24:0] scaled_i;
  reg  signed [24:0] scaled_q;
  reg                first_scaled;
  wire signed [27:0] scaled_wide_i = scaled_i;
  wire signed [27:0] scaled_wide_q = scaled_q;

  reg  signed [27:0] accumulator_i;
  reg  signed [27:0] accumulator_q;

  tap_segment u_tap_segment (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (reset),
    .shift     (tap_shift),
    .sample_in (tap_in),
    .taps      (taps),
    .oldest    (tap_out)
  );

  // ==========================================================================
  // Tap multiplexer
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      bin_count <= 3'd0;
      first_tap <= 1'b0;
    end else begin
      bin_count <= bin + 3'd1;
      first_tap <= start;
    end
  end

  always @(posedge clk) begin
    tap <= taps[24*bin +: 24];
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  always @(posedge clk) begin
    product_ii    <= tap_i * coef_i;
    product_qq    <= tap_q * coef_q;
    product_iq    <= tap_i * coef_q;
    product_qi    <= tap_q * coef_i;
    product_shift <= coefficient[27:24];
  end

  // ==========================================================================
  // Complex sum
  // ==========================================================================
  always @(posedge clk) begin
    sum_i     <= product_ii - product_qq;
    sum_q     <= product_iq + product_qi;
    sum_shift <= product_shift;
  end

  // ==========================================================================
  // Block scaling shift
  // ==========================================================================
  always @(posedge clk) begin
    scaled_i <= sum_i >>> sum_shift;
    scaled_q <= sum_q >>> sum_shift;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      first_product <= 1'b0;
      first_sum     <= 1'b0;
      first_scaled  <= 1'b0;
    end else begin
      first_product <= first_tap;
      first_sum     <= first_product;
      first_scaled  <= first_sum;
    end
  end

  always @(posedge clk) begin
    accumulator_i <= first_scaled ? scaled_wide_i : accumulator_i + scaled_wide_i;
    accumulator_q <= first_scaled ? scaled_wide_q : accumulator_q + scaled_wide_q;
  end

`ifdef COCOON_LOW_POWER
  wire result_clk;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (first_scaled),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_i <= accumulator_i;
    result_q <= accumulator_q;
  end
`else
  always @(posedge clk) begin
    if (first_scaled) begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end
  end
`endif

endmodule
