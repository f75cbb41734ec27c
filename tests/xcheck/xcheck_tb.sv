// =============================================================================
// xcheck_tb.sv : chip outputs known after reset from an all-X start
// =============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD = 11.4286;
  localparam real LANE_PERIOD = 91.4286;
  localparam real RING_PERIOD = 40.0;

  // Every input but rst_n is unknown until INPUTS_KNOWN, rst_n until
  // RESET_LOW. Reset is low for five lane clock cycles, and the outputs are
  // checked from two lane clock cycles after it falls to the end.
  localparam real INPUTS_KNOWN = 20.0;
  localparam real RESET_LOW    = 40.0;
  localparam real RESET_HIGH   = RESET_LOW + 5.0 * LANE_PERIOD;
  localparam real CHECK_FROM   = RESET_LOW + 2.0 * LANE_PERIOD;
  localparam real RUN_AFTER    = 2000.0;

  localparam logic [5:0] TRAIN = 6'b101100;
  localparam logic [5:0] MARK  = 6'b010011;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       core_clk = 1'bx;
  logic [3:0] rx_clk = 4'bxxxx;
  logic [2:0] rx_data [0:3];
  logic       ring_clk = 1'bx;
  logic       ring_in = 1'bx;
  logic       ring_load = 1'bx;
  logic       trigger = 1'bx;
  logic       rst_n = 1'bx;
  logic       test_mode = 1'bx;
  logic       scan_en = 1'bx;
  logic [3:0] scan_in = 4'bxxxx;
  wire        tx_clk;
  wire  [2:0] tx_data;
  wire        tx_frame;
  wire        ring_out;
  wire  [3:0] scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++)
      rx_data[lane] = 3'bxxx;
    #(INPUTS_KNOWN);
    core_clk  = 1'b0;
    rx_clk    = 4'd0;
    ring_clk  = 1'b0;
    ring_in   = 1'b0;
    ring_load = 1'b0;
    trigger   = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'd0;
  end

  initial begin
    #(INPUTS_KNOWN);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(INPUTS_KNOWN + 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Each lane sends training words, a marker every 32 words, the first half
  // after the rising edge and the second after the falling edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int count = 0;

    initial begin
      #(INPUTS_KNOWN + 11.0 * lane + 5.0);
      forever #(LANE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end

    always @(posedge rx_clk[lane]) begin
      rx_data[lane] <= #2.0 ((count % 32 == 0) ? MARK[5:3] : TRAIN[5:3]);
    end

    always @(negedge rx_clk[lane]) begin
      rx_data[lane] <= #2.0 ((count % 32 == 0) ? MARK[2:0] : TRAIN[2:0]);
      count <= count + 1;
    end
  end

  cocoon_rts dut (
    .core_clk  (core_clk),
    .rx0_clk   (rx_clk[0]),
    .rx0_data  (rx_data[0]),
    .rx1_clk   (rx_clk[1]),
    .rx1_data  (rx_data[1]),
    .rx2_clk   (rx_clk[2]),
    .rx2_data  (rx_data[2]),
    .rx3_clk   (rx_clk[3]),
    .rx3_data  (rx_data[3]),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_frame  (tx_frame),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out),
    .trigger   (trigger),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  wire [9:0] outputs = {tx_clk, tx_frame, tx_data, ring_out, scan_out};
  bit        checking = 1'b0;
  int        failures = 0;
  int        changes = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(tx_clk))   names = {names, " tx_clk"};
    if ($isunknown(tx_frame)) names = {names, " tx_frame"};
    if ($isunknown(tx_data))  names = {names, $sformatf(" tx_data=%b", tx_data)};
    if ($isunknown(ring_out)) names = {names, " ring_out"};
    if ($isunknown(scan_out)) names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  task automatic check(input string when);
    if ($isunknown(outputs)) begin
      failures++;
      if (failures <= 10)
        $display("ERROR at %0.3f ns (%s): unknown output%s", $realtime, when, unknown_outputs());
    end
  endtask

  always @(outputs) begin
    if (checking) begin
      changes++;
      check("on a change");
    end
  end

  always @(negedge core_clk) begin
    if (checking)
      check("at a core clock edge");
  end

  initial begin
    #(RESET_LOW);
    rst_n = 1'b0;
    #(CHECK_FROM - RESET_LOW);
    checking = 1'b1;
    check("when the check starts");
    #(RESET_HIGH - CHECK_FROM);
    rst_n = 1'b1;
    #(RUN_AFTER);
    check("at the end");

    $display("checked from %0.1f ns to %0.1f ns, reset released at %0.1f ns, %0d output changes",
             CHECK_FROM, $realtime, RESET_HIGH, changes);
    if (changes == 0) begin
      $display("ERROR no output changed during the check");
      failures++;
    end
    $display("FIGURE reset_x_unknown_samples %0d", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
