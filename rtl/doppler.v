// ----------------------------------------------------------------------------
// doppler.v : phase accumulator and complex rotator
// ----------------------------------------------------------------------------

module doppler (
  input  wire        clk,
  input  wire        reset,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire        boundary,
  input  wire        run,
  input  wire [31:0] step,
  input  wire        output_run,
  input  wire [12:0] total_i,
  input  wire [12:0] total_q,
  output reg  [23:0] echo
);

  reg  [31:0] phase;
  reg  [9:0]  angle_delayed;
  reg  [9:0]  angle;
  wire [9:0]  angle_cos = angle + 10'd256;
  reg  [8:0]  index_sin;
  reg  [8:0]  index_cos;
  reg         quadrant_sin;
  reg         quadrant_cos;
  wire [10:0] table_sin;
  wire [10:0] table_cos;

  reg  [10:0] magnitude_sin;
  reg  [10:0] magnitude_cos;
  reg         negative_sin;
  reg         negative_cos;
  reg  signed [11:0] sine;
  reg  signed [11:0] cosine;

  wire signed [12:0] value_i = total_i;
  wire signed [12:0] value_q = total_q;
  reg  signed [24:0] product_ic;
  reg  signed [24:0] product_qs;
  reg  signed [24:0] product_is;
  reg  signed [24:0] product_qc;
  wire signed [25:0] rotated_i = product_ic - product_qs + 26'sd1024;
  wire signed [25:0] rotated_q = product_is + product_qc + 26'sd1024;
  wire signed [14:0] scaled_i  = rotated_i[25:11];
  wire signed [14:0] scaled_q  = rotated_q[25:11];
  reg         [11:0] echo_i;
  reg         [11:0] echo_q;

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================
  // One step per output sample, after the sample that used the phase. The
  // angle waits two samples for its data to arrive from the engines.
`ifdef COCOON_LOW_POWER
  wire phase_clk;

  clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (boundary | reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always @(posedge phase_clk) begin
    if (reset) begin
      phase         <= 32'd0;
      angle_delayed <= 10'd0;
      angle         <= 10'd0;
    end else begin
      phase         <= run ? phase + step : 32'd0;
      angle_delayed <= phase[31:22];
      angle         <= angle_delayed;
    end
  end
`else
  always @(posedge clk) begin
    if (reset) begin
      phase         <= 32'd0;
      angle_delayed <= 10'd0;
      angle         <= 10'd0;
    end else if (boundary) begin
      phase         <= run ? phase + step : 32'd0;
      angle_delayed <= phase[31:22];
      angle         <= angle_delayed;
    end
  end
`endif

  // ==========================================================================
  // Sine and cosine
  // ==========================================================================
  // The angle holds for a whole slot, so the table lookup takes three
  // register stages.
`ifdef COCOON_LOW_POWER
  // The table stages run only on the three edges after the angle moves.
  // Their own clock holds them in between, and the rotator sees the same
  // values as with a free-running clock.
  reg  [2:0] angle_moved;
  wire       table_clk;

  always @(posedge clk) begin
    angle_moved <= {angle_moved[1:0], boundary | reset};
  end

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (|angle_moved),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always @(posedge table_clk) begin
    index_sin    <= angle[8]     ? 9'd256 - {1'b0, angle[7:0]}     : {1'b0, angle[7:0]};
    index_cos    <= angle_cos[8] ? 9'd256 - {1'b0, angle_cos[7:0]} : {1'b0, angle_cos[7:0]};
    quadrant_sin <= angle[9];
    quadrant_cos <= angle_cos[9];
  end

  sine_table u_table_sin (
    .index     (index_sin),
    .magnitude (table_sin)
  );

  sine_table u_table_cos (
    .index     (index_cos),
    .magnitude (table_cos)
  );

  always @(posedge table_clk) begin
    magnitude_sin <= table_sin;
    magnitude_cos <= table_cos;
    negative_sin  <= quadrant_sin;
    negative_cos  <= quadrant_cos;
  end

  always @(posedge table_clk) begin
    sine   <= negative_sin ? -{1'b0, magnitude_sin} : {1'b0, magnitude_sin};
    cosine <= negative_cos ? -{1'b0, magnitude_cos} : {1'b0, magnitude_cos};
  end
`else
  always @(posedge clk) begin
    index_sin    <= angle[8]     ? 9'd256 - {1'b0, angle[7:0]}     : {1'b0, angle[7:0]};
    index_cos    <= angle_cos[8] ? 9'd256 - {1'b0, angle_cos[7:0]} : {1'b0, angle_cos[7:0]};
    quadrant_sin <= angle[9];
    quadrant_cos <= angle_cos[9];
  end

  sine_table u_table_sin (
    .index     (index_sin),
    .magnitude (table_sin)
  );

  sine_table u_table_cos (
    .index     (index_cos),
    .magnitude (table_cos)
  );

  always @(posedge clk) begin
    magnitude_sin <= table_sin;
    magnitude_cos <= table_cos;
    negative_sin  <= quadrant_sin;
    negative_cos  <= quadrant_cos;
  end

  always @(posedge clk) begin
    sine   <= negative_sin ? -{1'b0, magnitude_sin} : {1'b0, magnitude_sin};
    cosine <= negative_cos ? -{1'b0, magnitude_cos} : {1'b0, magnitude_cos};
  end
`endif

  // ==========================================================================
  // Rotator
  // ==========================================================================
  always @(posedge clk) begin
    product_ic <= value_i * cosine;
    product_qs <= value_q * sine;
    product_is <= value_i * sine;
    product_qc <= value_q * cosine;
  end

  // ==========================================================================
  // Round, saturate to 12 bits and gate by RUN
  // ==========================================================================
  always @(*) begin
    if (scaled_i > 15'sd2047)
      echo_i = 12'h7ff;
    else if (scaled_i < -15'sd2048)
      echo_i = 12'h800;
    else
      echo_i = scaled_i[11:0];

    if (scaled_q > 15'sd2047)
      echo_q = 12'h7ff;
    else if (scaled_q < -15'sd2048)
      echo_q = 12'h800;
    else
      echo_q = scaled_q[11:0];
  end

  always @(posedge clk) begin
    echo <= output_run ? {echo_i, echo_q} : 24'd0;
  end

endmodule
