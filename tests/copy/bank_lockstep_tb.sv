// =============================================================================
// bank_lockstep_tb.sv : coefficient bank in lockstep with the released bank
// =============================================================================
`timescale 1ns/1ps

module bank_lockstep_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real HALF_PERIOD  = 5.0;
  localparam int  PROFILES [4] = '{0, 1, 2, 5};
  localparam int  PRINT_LIMIT  = 10;
  localparam int  MIN_COMPARED = 1000;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  int seed   = 1;
  int cycles = 400000;
  bit jitter = 0;
  bit stress = 0;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        dp_reset       = 1'b0;
  logic        reset;
  logic        start          = 1'b0;
  logic        run            = 1'b0;
  logic [5:0]  profile        = 6'd0;
  logic        access_request = 1'b0;
  logic        access_write   = 1'b0;
  logic [8:0]  access_address = 9'd0;
  logic [31:0] access_data    = 32'd0;

  always #(HALF_PERIOD) clk = ~clk;

  // merged datapath reset
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset <= 1'b1;
    else
      reset <= dp_reset;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  wire        done_bank;
  wire        done_released;
  wire [31:0] coefficient_bank;
  wire [31:0] coefficient_released;
  wire [27:0] engine_coefficient;

  coef_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset              (reset),
    .dp_reset           (dp_reset),
    .scan_en            (1'b0),
    .start              (start),
    .profile            (profile),
    .run                (run),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (done_bank),
    .engine_coefficient (engine_coefficient),
    .coefficient        (coefficient_bank)
  );

  coef_bank_released u_released (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .start          (start),
    .profile        (profile),
    .run            (run),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (done_released),
    .coefficient    (coefficient_released)
  );

  // ---------------------------------------------------------------------------
  // Failures and counts
  // ---------------------------------------------------------------------------
  longint cycle      = 0;
  int     failures   = 0;
  int     compared   = 0;
  int     ring_reads = 0;
  int     samples    = 0;
  int     hits       = 0;

  always @(posedge clk)
    cycle++;

  task automatic fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL %s", text);
  endtask

  // ---------------------------------------------------------------------------
  // Engine coefficient
  // ---------------------------------------------------------------------------
  // Each value is compared as the engine's product registers take it, on the
  // next edge of clk, and just before that edge. A chip reset pulse can fall
  // between two edges, so it is counted at negedge rst_n and skips the
  // comparisons of the following three cycles like the merged reset does.
  int          chip_resets       = 0;
  int          chip_resets_taken = 0;
  logic [27:0] taken_bank;
  logic [27:0] taken_released;
  logic        taken_check       = 1'b0;
  logic [3:0]  busy_history      = 4'd0;
  logic [3:0]  reset_history     = 4'd0;

  always @(negedge rst_n)
    chip_resets++;

  always @(posedge clk) begin
    automatic bit chip_reset_pulse = chip_resets != chip_resets_taken;
    chip_resets_taken = chip_resets;
    taken_bank     <= engine_coefficient;
    taken_released <= coefficient_released[27:0];
    taken_check    <= busy_history[2] && reset_history[2:0] == 3'd0 && rst_n && !chip_reset_pulse;
    busy_history   <= {busy_history[2:0], u_released.busy};
    reset_history  <= {reset_history[2:0], reset | ~rst_n | chip_reset_pulse};
  end

  always @(negedge clk) begin
    #(HALF_PERIOD - 1.0);
    if (taken_check) begin
      compared++;
      if (taken_bank !== taken_released)
        fail($sformatf("engine coefficient mismatch at cycle %0d: bank %07h, released %07h",
                       cycle, taken_bank, taken_released));
    end
  end

  // ---------------------------------------------------------------------------
  // Ring accesses
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (done_bank !== done_released)
      fail($sformatf("access done mismatch at cycle %0d: bank %b, released %b",
                     cycle, done_bank, done_released));
    if (done_released && !access_write) begin
      ring_reads++;
      if (coefficient_bank !== coefficient_released)
        fail($sformatf("ring read mismatch at cycle %0d: bank %08h, released %08h",
                       cycle, coefficient_bank, coefficient_released));
    end
    if (u_bank.busy && start) begin
      samples++;
      hits += u_bank.copy_hit;
    end
  end

  bit access_busy = 1'b0;

  task automatic ring(bit write, int address, logic [31:0] data);
    access_busy = 1'b1;
    @(negedge clk);
    access_request = 1'b1;
    access_write   = write;
    access_address = address;
    access_data    = data;
    @(negedge clk);
    access_request = 1'b0;
    while (!done_released)
      @(negedge clk);
    access_busy = 1'b0;
  endtask

  function automatic int random_address();
    return PROFILES[2'($urandom_range(0, 3))] * 8 + $urandom_range(0, 7);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Settings change four cycles after a start, at the slot boundary. Stress
  // changes the profile at about every other boundary and writes the bank as
  // soon as RUN = 0 is requested, while the last sample still reads. Jitter
  // makes slots of 7 to 9 cycles.
  int slot        = 0;
  int slot_length = 8;
  bit control_run = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("stress=%d", stress));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // profile fill
    foreach (PROFILES[index])
      for (int bin = 0; bin < 8; bin++)
        ring(1'b1, PROFILES[index] * 8 + bin, $urandom);

    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);

      // sample starts
      start = 1'b0;
      slot++;
      if (slot >= slot_length) begin
        slot        = 0;
        start       = 1'b1;
        slot_length = jitter ? 7 + $urandom_range(0, 2) : 8;
      end

      // run and profile
      if (slot == 4) begin
        run = control_run;
        if ($urandom_range(0, stress ? 1 : 19) == 0)
          profile = PROFILES[2'($urandom_range(0, 3))];
      end
      if ($urandom_range(0, 999) == 0) begin
        control_run = ~control_run;
        if (stress && !control_run && !dp_reset && !access_busy)
          fork ring(1'b1, random_address(), $urandom); join_none
      end

      // resets
      if (!dp_reset && $urandom_range(0, 19999) == 0)
        dp_reset = 1'b1;
      else if (dp_reset && $urandom_range(0, 29) == 0)
        dp_reset = 1'b0;
      if ($urandom_range(0, 49999) == 0) begin
        rst_n = 1'b0;
        #2 rst_n = 1'b1;
        control_run = 1'b0;
        dp_reset    = 1'b0;
        profile     = 6'd0;
        run         = 1'b0;
      end

      // ring reads and writes while stopped
      if (!control_run && !dp_reset && !access_busy && $urandom_range(0, 99) == 0)
        fork ring($urandom_range(0, 2) == 0, random_address(), $urandom); join_none
    end

    $display("%0d samples, %0d copy hits, %0d coefficients compared, %0d ring reads",
             samples, hits, compared, ring_reads);
    if (failures > 0)
      $display("BENCH FAIL %0d mismatches, seed %0d jitter %0d stress %0d",
               failures, seed, jitter, stress);
    else if (compared < MIN_COMPARED)
      $display("BENCH FAIL too few comparisons");
    else if (hits == 0)
      $display("BENCH FAIL no copy hit in %0d samples", samples);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
