// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD     = 50.0;
  localparam real DRIVE_AT   = 10.0;
  localparam int  CHAINS     = 4;
  localparam int  PATTERN    = 1600;
  localparam int  MAX_LENGTH = 1600;
  localparam int  CYCLES     = PATTERN + MAX_LENGTH;
  localparam int  GATED      = 64;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'd0;
  wire  [3:0] scan_out;
  wire        tx_clk;
  wire  [2:0] tx_data;
  wire        tx_frame;
  wire        ring_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  cocoon_rts dut (
    .core_clk  (scan_clk),
    .rx0_clk   (scan_clk),
    .rx1_clk   (scan_clk),
    .rx2_clk   (scan_clk),
    .rx3_clk   (scan_clk),
    .ring_clk  (scan_clk),
    .rx0_data  (3'd0),
    .rx1_data  (3'd0),
    .rx2_data  (3'd0),
    .rx3_data  (3'd0),
    .ring_in   (1'b0),
    .ring_load (1'b0),
    .trigger   (1'b0),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_frame  (tx_frame),
    .ring_out  (ring_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each cycle scan_out is sampled and then scan_in is driven, both DRIVE_AT
  // after the rising edge, inside the 15 ns input delay of the scan mode.
  logic [3:0] shifted_in  [0:CYCLES-1];
  logic [3:0] shifted_out [0:CYCLES-1];
  int         expected [0:CHAINS-1];
  int         measured [0:CHAINS-1];
  int         errors = 0;

  function automatic bit follows(int chain, int lag);
    for (int cycle = lag; cycle < lag + PATTERN; cycle++)
      if (shifted_out[cycle][chain] !== shifted_in[cycle - lag][chain])
        return 0;
    return 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("ERROR no +length%0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(DRIVE_AT);
      shifted_out[cycle] = scan_out;
      shifted_in[cycle]  = cycle < PATTERN ? 4'($urandom) : 4'd0;
      scan_in = shifted_in[cycle];
    end

    // Lag of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int lag = 0; lag < MAX_LENGTH && measured[chain] < 0; lag++)
        if (follows(chain, lag))
          measured[chain] = lag;
      if (measured[chain] != expected[chain]) begin
        $display("ERROR chain %0d: scan_out follows scan_in after %0d cycles, not %0d",
                 chain, measured[chain], expected[chain]);
        errors++;
      end
    end
    $display("FIGURE scan_chain_lengths %0d %0d %0d %0d", measured[0], measured[1], measured[2], measured[3]);

    // Gated outputs
    test_mode = 1'b0;
    for (int cycle = 0; cycle < GATED; cycle++) begin
      @(posedge scan_clk);
      #(DRIVE_AT);
      if (scan_out !== 4'd0) begin
        $display("ERROR scan_out is %b with test_mode low", scan_out);
        errors++;
        break;
      end
      scan_in = 4'($urandom);
    end

    $display("checked %0d chains over %0d shift cycles, %0d errors", CHAINS, CYCLES, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
