// ----------------------------------------------------------------------------
// wrappers_tb.sv : unit testbench for the shared wrappers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrappers_tb;

  reg         clk         = 1'b0;
  reg         rst_n       = 1'b0;
  reg         test_mode   = 1'b0;
  reg  [2:0]  async_in    = 3'b000;
  reg         enable      = 1'b0;
  reg         test_enable = 1'b0;
  wire [2:0]  sync_out;
  wire        rst_n_out;
  wire        gated_clk;
  integer     errors      = 0;

  always #5 clk = ~clk;

  synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync_bus (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // ============================================================================
  // Clock gate monitor
  // ============================================================================

  integer gated_edges = 0;
  integer high_start  = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
    check(clk === 1'b1, "gated clock rose while the clock was low");
  end

  // A gated pulse is always a whole high phase of the clock.
  always @(negedge gated_clk) begin
    check(clk === 1'b0, "gated clock fell while the clock was high");
  end

  task automatic count_gated(input int cycles, input int expected, input string text);
    int start_edges = gated_edges;
    repeat (cycles) @(negedge clk);
    check(gated_edges - start_edges == expected,
          $sformatf("%s: %0d gated edges, expected %0d", text, gated_edges - start_edges, expected));
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    #6;
    check(sync_out === 3'b101, "synchronizer reset value");
    check(rst_n_out === 1'b0, "reset held while rst_n is low");

    // release after exactly two edges
    @(negedge clk);
    check(sync_out === 3'b101, "synchronizer left its reset value while in reset");
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b1, "reset not released after two edges");

    // two-flop latency
    @(negedge clk);
    async_in = 3'b010;
    @(posedge clk);
    #1;
    check(sync_out === 3'b000, "synchronizer passed a value after one edge");
    @(posedge clk);
    #1;
    check(sync_out === 3'b010, "synchronizer latency is not two edges");

    // asynchronous assertion between edges
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "reset assertion waited for an edge");
    check(sync_out === 3'b101, "synchronizer reset is not asynchronous");

    // test-mode bypass follows the pin at once
    test_mode = 1'b1;
    #0.1;
    check(rst_n_out === 1'b0, "bypass with rst_n low");
    #1;
    rst_n = 1'b1;
    #0.1;
    check(rst_n_out === 1'b1, "bypass does not follow rst_n");
    test_mode = 1'b0;
    rst_n     = 1'b0;
    #1;
    rst_n     = 1'b1;

    // clock gate: enable, test enable, and an enable change while the clock is high
    count_gated(4, 0, "gate closed");
    enable = 1'b1;
    count_gated(4, 4, "gate open");
    enable = 1'b0;
    count_gated(4, 0, "gate closed again");
    test_enable = 1'b1;
    count_gated(4, 4, "test enable");
    test_enable = 1'b0;
    @(posedge clk);
    #2;
    enable = 1'b1;
    @(negedge clk);
    count_gated(3, 3, "enable raised while the clock was high");
    @(posedge clk);
    #2;
    enable = 1'b0;
    count_gated(3, 0, "enable dropped while the clock was high");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
