// =============================================================================
// latency_tb.sv : capture read to transmit pads latency probe
// =============================================================================
`timescale 1ns/1ps

module latency_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real RELEASED_PERIOD = 11.4286;
  localparam real RING_PERIOD = 40.0;
  localparam real PAD_DELAY   = 4.0;
  localparam int  LIMIT       = 40;
`ifdef COCOON_ENGINES
  localparam int  NUM_ENGINES = `COCOON_ENGINES;
`else
  localparam int  NUM_ENGINES = 4;
`endif

  // One impulse through bin 0 of engine 0 with unit gain comes out unchanged
  // at zero Doppler phase, so its output sample is the only one not zero.
  localparam logic [23:0] IMPULSE = {12'd1000, 12'd1000};
  localparam logic [23:0] ECHO    = {12'd1000, 12'd1000};

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = 4'd0;
  logic       ring_clk = 1'b0;
  logic       ring_in = 1'b0;
  logic       ring_load = 1'b0;
  logic       rst_n = 1'b0;
  wire        tx_clk;
  wire  [2:0] tx_data;
  wire        tx_frame;
  wire        ring_out;
  wire  [3:0] scan_out;

  // Clocks at the part's rates, the lane clock at one eighth of the core's
  real core_period = RELEASED_PERIOD;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(7.0 * lane + 3.0);
      forever #(4.0 * core_period) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  cocoon_rts dut (
    .core_clk  (core_clk),
    .rx0_clk   (rx_clk[0]),
    .rx0_data  (3'd0),
    .rx1_clk   (rx_clk[1]),
    .rx1_data  (3'd0),
    .rx2_clk   (rx_clk[2]),
    .rx2_data  (3'd0),
    .rx3_clk   (rx_clk[3]),
    .rx3_data  (3'd0),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_frame  (tx_frame),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out),
    .trigger   (1'b0),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Probes into the design
  // ---------------------------------------------------------------------------
  // The memory read strobe of the capture line, its stream flag and address,
  // and the write that stores a sample.
  `define ECHO    dut.u_core.u_echo_path
  `define CAPTURE dut.u_core.u_echo_path.u_capture_line

  wire        read_strobe    = `CAPTURE.memory_read;
  wire        stream_read    = `CAPTURE.stream_issued;
  wire [10:0] read_address   = `CAPTURE.memory_address;
  wire        read_half      = `CAPTURE.stream_half;
  wire        sample_write   = `CAPTURE.take_write;
  wire [11:0] write_location = `CAPTURE.write_location;
  wire        sample_valid   = `ECHO.sample_valid;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  int          failures = 0;
  int          frames = 0;
  logic [47:0] response;

  // One frame in, MSB first, and the response to the frame before last out.
  // The task returns with ring_load high for the load edge, and the next
  // frame or ring_idle takes it low again.
  string       frame_names [$];

  task automatic ring_frame(input string name, input logic write, input logic [14:0] address,
                            input logic [31:0] data);
    logic [47:0] frame = {write, address, data};
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      response[bit_index] = ring_out;
      ring_in   = frame[bit_index];
      ring_load = 1'b0;
    end
    @(negedge ring_clk);
    ring_in   = 1'b0;
    ring_load = 1'b1;
    frame_names.push_back(name);
    frames++;

    // Every response after the first two must acknowledge a served access.
    if (frames > 2 && response[47:45] !== 3'b100) begin
      $display("ERROR ring response to %s: %012h (ACK, REFUSED, BAD_ADDRESS not 100)",
               frame_names[frames - 3], response);
      failures++;
    end
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cycle count and measurement
  // ---------------------------------------------------------------------------
  // Values are read at the falling edge, half a cycle after the rising edge
  // numbered cycle, which launched them.
  longint      cycle = 0;
  logic        impulse_stored = 1'b0;
  logic [11:0] impulse_location;
  longint      read_cycle = -1;
  longint      frame_cycle = -1;
  int          word = -1;
  logic [23:0] output_sample;
  logic        measured = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // The count starts at the edge that issues the read, which loads the
  // memory's select and address. The memory reads at the next edge.
  always @(negedge core_clk) begin
    if (impulse_stored && read_cycle < 0 && read_strobe === 1'b1 && stream_read === 1'b1 &&
        read_address === impulse_location[11:1] && read_half === impulse_location[0])
      read_cycle = cycle;
  end

  always @(negedge core_clk) begin
    if (rst_n === 1'b1 && cycle > 50 && !measured) begin
      if ($isunknown({tx_frame, tx_data})) begin
        $display("ERROR transmit pins unknown at cycle %0d: frame %b data %b", cycle, tx_frame, tx_data);
        failures++;
        measured = 1'b1;
      end else if (tx_frame) begin
        word = 0;
        frame_cycle = cycle;
        output_sample = {tx_data, 21'd0};
      end else if (word >= 0 && word < 7) begin
        word++;
        output_sample[23 - 3 * word -: 3] = tx_data;
        if (word == 7 && output_sample != 24'd0) begin
          measured = 1'b1;
          report(cycle);
        end
      end
    end
  end

  // The last word leaves its flop at edge last_cycle and reaches the pins
  // PAD_DELAY later, which the count rounds up to the next edge.
  task automatic report(input longint last_cycle);
    longint pad_cycles = longint'($ceil(PAD_DELAY / core_period));
    longint count = last_cycle + pad_cycles - read_cycle;
    $display("impulse at location %0d, read issued at edge %0d, last word at edge %0d, output sample %06h",
             impulse_location, read_cycle, last_cycle, output_sample);
    $display("from the memory's own read edge: %0d cycles", count - 1);
    if (read_cycle < 0) begin
      $display("ERROR an output sample came out before the impulse was read");
      failures++;
      return;
    end
    if (output_sample != ECHO) begin
      $display("ERROR output sample %06h, expected %06h", output_sample, ECHO);
      failures++;
    end
    $display("FIGURE capture_to_tx_cycles %0d", count);
    if (count > LIMIT) begin
      $display("ERROR capture_to_tx_cycles %0d > %0d", count, LIMIT);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    #1000.0;
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // Bin 0 of engine 0 has unit gain and every other bin of profile 0 is zero.
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int bin = 0; bin < 8; bin++) begin
        ring_frame($sformatf("engine %0d bin %0d", engine, bin), 1'b1, 15'h1000 + 15'h200 * engine + bin,
                   (engine == 0 && bin == 0) ? 32'd1 : 32'd0);
      end
    end
    ring_frame("CONTROL", 1'b1, 15'h0001, 32'd1);
    ring_frame("ID read", 1'b0, 15'h0000, 32'd0);
    ring_frame("ID read", 1'b0, 15'h0000, 32'd0);
    ring_frame("ID read", 1'b0, 15'h0000, 32'd0);
    ring_idle();

    // The chip must have the engine count that the probe was built for.
    $display("engines %0d, ID %08h", NUM_ENGINES, response[31:0]);
    if (response[31:0] !== {16'hC0C0, 8'(NUM_ENGINES), 8'h01}) begin
      $display("ERROR ID %08h, expected %0d engines", response[31:0], NUM_ENGINES);
      failures++;
    end

    // One impulse sample into the stream, once RUN has taken effect.
    repeat (64) @(negedge core_clk);
    while (sample_valid !== 1'b1)
      @(negedge core_clk);
    if (sample_write !== 1'b1) begin
      $display("ERROR the capture line does not store the sample in this cycle");
      failures++;
    end
    impulse_location = write_location;
    force `ECHO.sample_data = IMPULSE;
    @(negedge core_clk);
    release `ECHO.sample_data;
    impulse_stored = 1'b1;

    fork
      wait (measured);
      repeat (400) @(negedge core_clk);
    join_any
    if (!measured) begin
      $display("ERROR no output sample other than zero within 400 cycles of the impulse (read issued at edge %0d)",
               read_cycle);
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
