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

  // The script writes the include, which names the shown flop's Q pin.
`ifdef SHOW_FLOP
  `include "show_flop.svh"
`else
  wire shown = 1'bx;
`endif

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

  int         show_chain = -1;
  int         show_stage = -1;
  int         show_errors = 0;

  function automatic bit follows(int chain, int lag);
    for (int cycle = lag; cycle < lag + PATTERN; cycle++)
      if (shifted_out[cycle][chain] !== shifted_in[cycle - lag][chain])
        return 0;
    return 1;
  endfunction

  // One marker bit follows a chain full of its complement. It must stand in
  // the shown flop after the flop's stage and nowhere else, and leave at
  // scan_out after the chain's length.
  task automatic show_marker(input logic marker);
    int length = expected[show_chain];
    int start = length + 1;
    int held_at = -1;
    int out_at = -1;
    logic out_bit = 1'bx;

    for (int cycle = 0; cycle <= start + length + 2; cycle++) begin
      @(posedge scan_clk);
      #(DRIVE_AT);
      if (cycle > start) begin
        if (shown === marker) begin
          if (held_at >= 0 || cycle - start != show_stage)
            show_errors++;
          held_at = cycle - start;
        end else if (shown !== ~marker) begin
          show_errors++;
        end
        if (scan_out[show_chain] === marker) begin
          if (out_at >= 0 || cycle - start != length)
            show_errors++;
          out_at = cycle - start;
        end else if (scan_out[show_chain] !== ~marker) begin
          show_errors++;
        end
        if (cycle - start == length)
          out_bit = scan_out[show_chain];
      end
      scan_in = 4'd0;
      scan_in[show_chain] = cycle == start ? marker : ~marker;
    end

    if (held_at != show_stage)
      $display("ERROR shown flop: marker %b held after %0d cycles, not after its stage %0d", marker, held_at, show_stage);
    if (out_at != length)
      $display("ERROR shown flop: marker %b at scan_out[%0d] after %0d cycles, not %0d", marker, show_chain, out_at, length);
    $display("SHOW marker %b: held by the flop after %0d cycles (stage %0d), scan_out[%0d] gave %b after %0d cycles",
             marker, held_at, show_stage, show_chain, out_bit, length);
  endtask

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

    // Shown flop
    if ($value$plusargs("show_chain=%d", show_chain) && $value$plusargs("show_stage=%d", show_stage)) begin
      show_marker(1'b1);
      show_marker(1'b0);
      $display("FIGURE scan_show_errors %0d", show_errors);
      errors += show_errors;
    end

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
