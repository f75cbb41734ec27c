// =============================================================================
// copy_tb.sv : invalidation cases of the coefficient copy
// =============================================================================
`timescale 1ns/1ps

module copy_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
`ifdef COCOON_ENGINES
  localparam int NUM_ENGINES = `COCOON_ENGINES;
`else
  localparam int NUM_ENGINES = 4;
`endif

  // register map
  localparam int REG_ID             = 'h0000;
  localparam int REG_CONTROL        = 'h0001;
  localparam int REG_STATUS         = 'h0002;
  localparam int REG_OUTPUT_SHIFT   = 'h0009;
  localparam int REG_PROFILE_RANGE  = 'h000B;
  localparam int REG_PROFILE        = 'h000C;
  localparam int COEF_BASE          = 'h1000;

  localparam logic [5:0] TRAIN_WORD = 6'b101100;
  localparam logic [5:0] MARK_WORD  = 6'b010011;

  // pin timing in ns
  localparam real RING_PERIOD   = 40.0;
  localparam real RING_START    = 7.0;
  localparam real RING_SETTLE   = 10.0;
  localparam real LANE_SETTLE   = 8.0;
  localparam real RESET_RELEASE = 7.0;
  localparam real LIMIT_NS      = 600000.0;

  // Profile P of the bank write case and Q of the reset cases, and the
  // profile that the reset cases change to
  localparam int PROFILE_MAIN  = 37;
  localparam int PROFILE_OTHER = 0;

  // word rewritten by the bank write case
  localparam int REWRITE_BANK = 2;
  localparam int REWRITE_BIN  = 5;

  // Rows of the refill that are written when the reset arrives
  localparam int RESET_ROWS = 4;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string  case_name = "bank_write";
  real    period = 11.4286;
  bit     started = 0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = 4'h0;
  logic [2:0] rx_data [4] = '{3'b000, 3'b000, 3'b000, 3'b000};
  wire        tx_clk;
  wire  [2:0] tx_data;
  wire        tx_frame;
  logic       ring_clk = 1'b0;
  logic       ring_in = 1'b0;
  logic       ring_load = 1'b0;
  wire        ring_out;
  logic       trigger = 1'b0;
  logic       rst_n = 1'b0;
  wire  [3:0] scan_out;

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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Probes into the design
  // ---------------------------------------------------------------------------
  `define ECHO dut.u_core.u_echo_path

  wire                   bank_start     = `ECHO.bank_start;
  wire                   sample_run     = `ECHO.sample_run;
  wire [5:0]             profile_in_use = `ECHO.profile_current;
  wire                   datapath_reset = `ECHO.datapath_reset;
  wire                   ring_dp_reset  = dut.u_core.u_reg_file.dp_reset;
  wire [31:0]            engine_coefficient [NUM_ENGINES];
  wire [NUM_ENGINES-1:0] engine_first;
  wire [NUM_ENGINES-1:0] copy_hit;
  wire [NUM_ENGINES-1:0] copy_refill;
  wire [NUM_ENGINES-1:0] copy_write;
  wire [NUM_ENGINES-1:0] copy_valid;
  wire [5:0]             copy_tag [NUM_ENGINES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_probe
    assign engine_coefficient[engine] = `ECHO.g_engine[engine].u_conv_engine.coefficient;
    assign engine_first[engine]       = `ECHO.g_engine[engine].u_conv_engine.first_tap;
    assign copy_hit[engine]           = `ECHO.g_engine[engine].u_coef_bank.copy_hit;
    assign copy_refill[engine]        = `ECHO.g_engine[engine].u_coef_bank.memory_refill;
    assign copy_write[engine]         = `ECHO.g_engine[engine].u_coef_bank.u_coef_copy.write;
    assign copy_valid[engine]         = `ECHO.g_engine[engine].u_coef_bank.copy_valid;
    assign copy_tag[engine]           = `ECHO.g_engine[engine].u_coef_bank.copy_tag;
  end

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  int failures = 0;
  int samples_checked = 0;
  int samples_after = 0;
  int bank_hits [NUM_ENGINES] = '{default: 0};
  int frames_after = 0;
  int frames_nonzero = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %s", text);
  endtask

  task automatic finish_run();
    string hits = "";
    foreach (bank_hits[engine])
      hits = {hits, $sformatf(" %0d", bank_hits[engine])};
    $display("%0d running samples checked, %0d after the event, hits after it by bank%s, %0d output samples after it (%0d not zero)",
             samples_checked, samples_after, hits, frames_after, frames_nonzero);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in case %s", failures, case_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges come from absolute times, so that the lane clocks stay at exactly
  // one eighth of the core clock.
  longint cycle = -1;

  function automatic real core_edge(longint k);
    return period * real'(k + 1);
  endfunction

  function automatic real ring_edge(longint k);
    return RING_START + RING_PERIOD * real'(k);
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  initial begin
    wait (started);
    for (longint k = 0; ; k++) begin
      wait_until(core_edge(k));
      core_clk = 1'b1;
      cycle = k;
      wait_until(core_edge(k) + period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (started);
    for (longint k = 0; ; k++) begin
      wait_until(ring_edge(k));
      ring_clk = 1'b1;
      wait_until(ring_edge(k) + RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // index of the first core edge after t
  function automatic longint core_after(real t);
    longint k = longint'($floor(t / period)) - 2;
    if (k < 0)
      k = 0;
    while (core_edge(k) <= t)
      k++;
    return k;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane sources
  // ---------------------------------------------------------------------------
  // Fixed lane delays in core cycles, spread over the allowed 0 to 31. The
  // lanes send training words or data and change at multiframe boundaries.
  real    lane_delay [4] = '{2.3, 9.6, 17.1, 26.4};
  longint plan_from [$];
  bit     plan_data [$];

  function automatic real launch_time(longint word);
    return core_edge(8 * word);
  endfunction

  function automatic bit word_is_data(longint word);
    bit data = 0;
    foreach (plan_from[i])
      if (plan_from[i] <= word)
        data = plan_data[i];
    return data;
  endfunction

  function automatic logic [23:0] sample_at(longint word);
    logic [63:0] value = word * 64'h9e37_79b9_7f4a_7c15;
    value ^= value >> 29;
    value *= 64'hbf58_476d_1ce4_e5b9;
    return value[47:24];
  endfunction

  function automatic logic [5:0] lane_word(int lane, longint word);
    logic [23:0] sample = sample_at(word);
    if (word_is_data(word))
      return sample[23 - 6 * lane -: 6];
    return (word % 32 == 0) ? MARK_WORD : TRAIN_WORD;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      automatic longint word = 0;
      real        rise;
      logic [5:0] value;
      wait (started);
      forever begin
        rise = launch_time(word) + lane_delay[lane] * period;
        wait_until(rise);
        rx_clk[lane] = 1'b1;
        value = lane_word(lane, word);
        wait_until(rise + LANE_SETTLE);
        rx_data[lane] = value[5:3];
        wait_until(rise + 4.0 * period);
        rx_clk[lane] = 1'b0;
        wait_until(rise + 4.0 * period + LANE_SETTLE);
        rx_data[lane] = value[2:0];
        word++;
      end
    end
  end

  // first multiframe that no lane has started yet
  function automatic longint next_multiframe();
    longint word = longint'($floor($realtime / (8.0 * period)));
    return ((word + 8) / 32 + 1) * 32;
  endfunction

  task automatic lanes_to(bit data);
    longint from = next_multiframe();
    plan_from.push_back(from);
    plan_data.push_back(data);
    wait_until(launch_time(from + 5) + 32.0 * period);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  // The host changes ring_in and ring_load RING_SETTLE after each rising
  // edge and samples ring_out at the falling edge. The 48 bits after every
  // load are the response to the frame loaded one load earlier.
  typedef struct {
    bit write;
    int address;
    int tag;
  } ring_op;

  ring_op      ring_sent [$];
  logic [31:0] ring_result [int];
  int          ring_tag = 0;
  bit          ring_live = 0;
  int          ring_collected = 48;
  logic [47:0] ring_response;
  longint      ring_next = 0;
  real         ring_load_time = 0.0;

  always @(posedge ring_clk) begin
    if (ring_live && ring_load === 1'b1)
      ring_collected = 0;
  end

  always @(negedge ring_clk) begin
    if (ring_live && ring_collected < 48) begin
      ring_response[47 - ring_collected] = ring_out;
      ring_collected++;
      if (ring_collected == 48)
        ring_check(ring_response);
    end
  end

  task automatic ring_check(logic [47:0] response);
    ring_op op;
    if (ring_sent.size() < 2)
      return;
    op = ring_sent.pop_front();
    if (response[47:45] !== 3'b100 || response[44] !== op.write || response[43:32] !== op.address[11:0])
      fail($sformatf("ring access (write %0d) of %04h: response %012h", op.write, op.address, response));
    else if (op.tag >= 0)
      ring_result[op.tag] = response[31:0];
  endtask

  // Host start after a reset: frames begin at the ring edge after 'from'
  task automatic ring_begin(real from);
    ring_sent.delete();
    ring_collected = 48;
    ring_next = 0;
    while (ring_edge(ring_next) < from)
      ring_next++;
    ring_live = 1;
  endtask

  // first ring edge whose bit can still be set up
  function automatic longint ring_free();
    longint k = ring_next;
    while (ring_edge(k - 1) + RING_SETTLE <= $realtime)
      k++;
    return k;
  endfunction

  // One frame, loaded at the ring edge 'idle' + 48 edges after the first
  // free one. Returns once the load edge has passed.
  task automatic ring_frame(bit write, int address, logic [31:0] data, int tag, int idle = 0);
    logic [47:0] frame = {write, 15'(address), data};
    ring_op      op;
    longint      load;
    ring_next = ring_free();
    load = ring_next + idle + 48;
    op.write = write;
    op.address = address;
    op.tag = tag;
    for (int k = 0; k < 48; k++) begin
      wait_until(ring_edge(ring_next + idle + k - 1) + RING_SETTLE);
      ring_in = frame[47 - k];
    end
    wait_until(ring_edge(load - 1) + RING_SETTLE);
    ring_load = 1'b1;
    wait_until(ring_edge(load) + RING_SETTLE);
    ring_load = 1'b0;
    ring_load_time = ring_edge(load);
    ring_sent.push_back(op);
    ring_next = load + 1;
  endtask

  // time of the load edge of the next frame with 'idle' spare edges
  function automatic real ring_load_at(int idle);
    return ring_edge(ring_free() + idle + 48);
  endfunction

  task automatic reg_write(int address, logic [31:0] data);
    ring_frame(1, address, data, -1);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    int tag = ++ring_tag;
    ring_frame(0, address, 0, tag);
    ring_frame(0, REG_ID, 0, -1);
    wait_until(ring_load_time + 48.5 * RING_PERIOD);
    if (!ring_result.exists(tag)) begin
      fail($sformatf("ring read of %04h: no response", address));
      finish_run();
    end
    data = ring_result[tag];
  endtask

  task automatic write_control(bit run, bit hold);
    reg_write(REG_CONTROL, {30'h0, hold, run});
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient shadow
  // ---------------------------------------------------------------------------
  logic [31:0] shadow [NUM_ENGINES][512];
  bit          shadow_known [NUM_ENGINES][512];

  // Every word of one profile differs from the same word of the other in
  // both mantissas, and the shift keeps the products small.
  function automatic logic [31:0] coef_value(int engine, int profile, int bin);
    logic [63:0] value = (64'(engine) << 8 | 64'(bin) | 64'h100_0000) * 64'h9e37_79b9_7f4a_7c15;
    value ^= value >> 31;
    value[27:24] = 4'd3;
    if (profile == PROFILE_OTHER)
      value[23:0] = value[23:0] ^ 24'h5a5_a5a;
    return value[31:0];
  endfunction

  task automatic write_coef(int engine, int profile, int bin, logic [31:0] value);
    reg_write(COEF_BASE + 'h200 * engine + 8 * profile + bin, value);
    shadow[engine][8 * profile + bin] = value;
    shadow_known[engine][8 * profile + bin] = 1;
  endtask

  task automatic load_profile(int profile);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      for (int bin = 0; bin < 8; bin++)
        write_coef(engine, profile, bin, coef_value(engine, profile, bin));
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient stream check
  // ---------------------------------------------------------------------------
  // A sample's bank start is sampled with its profile and RUN, and
  // ENGINE_LAG cycles later the engines take bin 0 from their coefficient
  // inputs, one bin a cycle.
  localparam int ENGINE_LAG = 3;

  typedef struct {
    longint start;
    longint index;
    int     profile;
    bit     run;
    bit     hit [NUM_ENGINES];
  } sample_info;

  sample_info  starts [$];
  sample_info  current;
  bit          collecting = 0;
  int          bin_now = 0;
  logic [31:0] taken [NUM_ENGINES][8];
  longint      sample_count = 0;
  longint      reset_cycle = -100;
  bit          event_done = 0;
  longint      event_cycle = 0;
  int          expected_profile = -1;

  always @(negedge core_clk) begin
    if (started) begin
      if (rst_n !== 1'b1 || datapath_reset !== 1'b0) begin
        reset_cycle = cycle;
        collecting = 0;
        starts.delete();
      end

      if (collecting) begin
        foreach (taken[engine])
          taken[engine][bin_now] = engine_coefficient[engine];
        bin_now++;
        if (bin_now == 8) begin
          collecting = 0;
          check_sample(current);
        end
      end

      if (engine_first[0] === 1'b1 && cycle > reset_cycle) begin
        while (starts.size() > 0 && starts[0].start < cycle - ENGINE_LAG)
          void'(starts.pop_front());
        if (engine_first !== {NUM_ENGINES{1'b1}})
          fail($sformatf("engines start bin 0 apart at cycle %0d (%b)", cycle, engine_first));
        if (starts.size() == 0 || starts[0].start != cycle - ENGINE_LAG) begin
          if (cycle > reset_cycle + 16)
            fail($sformatf("engine start at cycle %0d without a bank start %0d cycles before", cycle, ENGINE_LAG));
        end else begin
          current = starts.pop_front();
          collecting = 1;
          bin_now = 1;
          foreach (taken[engine])
            taken[engine][0] = engine_coefficient[engine];
        end
      end

      if (bank_start === 1'b1 && cycle > reset_cycle) begin
        sample_info info;
        info.start = cycle;
        info.index = sample_count++;
        info.profile = int'(profile_in_use);
        info.run = sample_run;
        foreach (info.hit[engine])
          info.hit[engine] = copy_hit[engine];
        starts.push_back(info);
      end
    end
  end

  // A sample with RUN = 0 leaves zeros and reads no coefficients.
  task automatic check_sample(sample_info info);
    if (!info.run)
      return;
    samples_checked++;
    if (event_done && info.start > event_cycle) begin
      samples_after++;
      foreach (info.hit[engine])
        bank_hits[engine] += info.hit[engine];
      if (expected_profile >= 0 && info.profile != expected_profile)
        fail($sformatf("sample %0d at cycle %0d uses profile %0d, the case applies %0d",
                       info.index, info.start, info.profile, expected_profile));
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      for (int bin = 0; bin < 8; bin++) begin
        int address = 8 * info.profile + bin;
        if (!shadow_known[engine][address]) begin
          fail($sformatf("bank %0d profile %0d bin %0d sample %0d: never written", engine, info.profile, bin, info.index));
          finish_run();
        end
        if (taken[engine][bin][27:0] !== shadow[engine][address][27:0]) begin
          string source = "miss";
          string when = "before the event, ";
          if (info.hit[engine])
            source = "hit";
          if (event_done && info.start > event_cycle)
            when = "";
          fail($sformatf("%sbank %0d profile %0d bin %0d sample %0d (cycle %0d, %s): engine multiplies %07h, bank holds %07h",
                         when, engine, info.profile, bin, info.index, info.start, source,
                         taken[engine][bin][27:0], shadow[engine][address][27:0]));
          finish_run();
        end
      end
  endtask

  // ---------------------------------------------------------------------------
  // Transmit sink
  // ---------------------------------------------------------------------------
  int          sink_word = 8;
  logic [23:0] sink_sample;

  always @(negedge tx_clk) begin
    if (started && rst_n === 1'b1) begin
      if (tx_frame === 1'b1)
        sink_word = 0;
      if (sink_word < 8) begin
        sink_sample[23 - 3 * sink_word -: 3] = tx_data;
        sink_word++;
        if (sink_word == 8 && event_done && cycle > event_cycle) begin
          frames_after++;
          if (sink_sample != 0)
            frames_nonzero++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy state
  // ---------------------------------------------------------------------------
  // A refill begins with a read in the cycle after a bank start that
  // misses, and its rows are enabled from two cycles after that bank start.
  // A row enabled in one cycle is latched in the first half of the next, so
  // at the falling edge of cycle n the rows enabled up to n - 1 are written.
  int     rows_written [NUM_ENGINES];
  bit     write_last [NUM_ENGINES];
  longint refill_start [NUM_ENGINES];
  bit     start_last = 0;

  always @(negedge core_clk) begin
    if (started) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (write_last[engine] && cycle - 1 >= refill_start[engine] + 2)
          rows_written[engine]++;
        write_last[engine] = (copy_write[engine] === 1'b1);
        if (copy_refill[engine] === 1'b1 && start_last) begin
          refill_start[engine] = cycle - 1;
          rows_written[engine] = 0;
        end
      end
      start_last = (bank_start === 1'b1);
    end
  end

  // every bank at the same row of its refill
  task automatic expect_rows(string when);
    foreach (rows_written[engine])
      if (rows_written[engine] != rows_written[0] || refill_start[engine] != refill_start[0])
        fail($sformatf("%s: bank %0d refill began at cycle %0d with %0d rows, bank 0 at %0d with %0d",
                       when, engine, refill_start[engine], rows_written[engine], refill_start[0], rows_written[0]));
  endtask

  task automatic expect_copy(int profile, string when);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (copy_valid[engine] !== 1'b1 || copy_tag[engine] !== 6'(profile))
        fail($sformatf("%s: copy of bank %0d holds valid %b tag %0d, profile %0d expected",
                       when, engine, copy_valid[engine], copy_tag[engine], profile));
  endtask

  // ---------------------------------------------------------------------------
  // Reset and bring-up
  // ---------------------------------------------------------------------------
  // rst_n rises a fixed time after a multiframe launch and clear of the
  // ring clock edges, so the link locks at the reset release offset.
  task automatic release_reset(real earliest);
    longint multiframe = longint'($floor(earliest / (256.0 * period))) + 1;
    real    t;
    longint k;
    forever begin
      t = launch_time(32 * multiframe) + RESET_RELEASE;
      k = 0;
      while (ring_edge(k) < t)
        k++;
      if (ring_edge(k) - t > 3.0 && t - ring_edge(k - 1) > 3.0)
        break;
      multiframe++;
    end
    wait_until(t);
    rst_n = 1'b1;
    ring_begin(t + 4.0 * RING_PERIOD);
  endtask

  task automatic wait_lock();
    logic [31:0] status = '0;
    int          reads = 0;
    while (!status[4] && reads < 40) begin
      reg_read(REG_STATUS, status);
      reads++;
    end
    if (!status[4]) begin
      fail($sformatf("link not locked after %0d STATUS reads (STATUS %08h)", reads, status));
      finish_run();
    end
  endtask

  task automatic bring_up();
    release_reset(300.0);
    wait_lock();
    lanes_to(1);
  endtask

  task automatic load_and_run(int profile);
    load_profile(PROFILE_MAIN);
    load_profile(PROFILE_OTHER);
    reg_write(REG_OUTPUT_SHIFT, 12);
    reg_write(REG_PROFILE, profile);
    write_control(1, 0);
    wait_cycles(8 * 12);
  endtask

  // ---------------------------------------------------------------------------
  // Case: bank write
  // ---------------------------------------------------------------------------
  task automatic case_bank_write();
    logic [31:0] value;
    bring_up();
    load_and_run(PROFILE_MAIN);
    expect_copy(PROFILE_MAIN, "before the stop");
    write_control(0, 0);
    value = shadow[REWRITE_BANK][8 * PROFILE_MAIN + REWRITE_BIN] ^ 32'h0000_3c3c;
    write_coef(REWRITE_BANK, PROFILE_MAIN, REWRITE_BIN, value);
    wait_cycles(16);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (engine != REWRITE_BANK && copy_valid[engine] !== 1'b1)
        fail($sformatf("bank write: copy of bank %0d was cleared by a write to bank %0d", engine, REWRITE_BANK));
    event_cycle = cycle;
    event_done = 1;
    expected_profile = PROFILE_MAIN;
    $display("event: bank %0d profile %0d bin %0d rewritten at cycle %0d", REWRITE_BANK, PROFILE_MAIN,
             REWRITE_BIN, cycle);
    write_control(1, 0);
    wait_cycles(8 * 24);
  endtask

  // ---------------------------------------------------------------------------
  // Case: chip reset
  // ---------------------------------------------------------------------------
  task automatic case_chip_reset();
    bring_up();
    load_and_run(PROFILE_MAIN);
    expect_copy(PROFILE_MAIN, "before the profile change");
    lanes_to(0);
    reg_write(REG_PROFILE, PROFILE_OTHER);
    wait_refill_rows("chip reset");

    // in the low half of the cycle, while no row gate is open
    wait_until($realtime + period / 4.0);
    rst_n = 1'b0;
    ring_live = 0;
    event_cycle = cycle;
    event_done = 1;
    expected_profile = PROFILE_OTHER;
    $display("chip reset: refill of profile %0d, bank start at cycle %0d, rst_n low in cycle %0d with %0d of 8 rows written",
             PROFILE_OTHER, refill_start[0], cycle, rows_written[0]);
    expect_rows("chip reset");
    wait_cycles(1);
    release_reset($realtime + 300.0);
    wait_lock();
    lanes_to(1);
    reg_write(REG_OUTPUT_SHIFT, 12);
    write_control(1, 0);
    wait_cycles(8 * 24);
  endtask

  // Refill of the other profile, up to the falling edge at which
  // RESET_ROWS rows are written
  task automatic wait_refill_rows(string when);
    int waited = 0;
    foreach (refill_start[engine])
      refill_start[engine] = -1;
    while ((refill_start[0] < 0 || rows_written[0] < RESET_ROWS) && waited < 200) begin
      @(negedge core_clk);
      #0.1;
      waited++;
    end
    if (refill_start[0] < 0 || rows_written[0] != RESET_ROWS) begin
      fail($sformatf("%s: no refill of profile %0d reached row %0d", when, PROFILE_OTHER, RESET_ROWS));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case: datapath reset
  // ---------------------------------------------------------------------------
  // The ring cannot place a write closer than 49 ring cycles after the
  // PROFILE write, which is far beyond the refill. The refill of the other
  // profile is therefore started by a trigger step from LAST back to FIRST,
  // timed against the load of the DP_RESET write.
  longint dp_latency = -1;

  // core edges from a ring load to the edge after which dp_reset is high
  task automatic measure_dp_latency();
    longint first;
    write_control(0, 1);
    first = core_after(ring_load_time);
    while (ring_dp_reset !== 1'b1 && cycle < first + 100)
      @(negedge core_clk);
    if (ring_dp_reset !== 1'b1) begin
      fail("DP_RESET write never reached the datapath");
      finish_run();
    end
    dp_latency = cycle - first;
    write_control(0, 0);
    $display("DP_RESET reaches the datapath %0d core edges after the ring load", dp_latency);
  endtask

  task automatic case_dp_reset();
    longint bank_phase;
    longint arrival;
    longint refill_at;
    int     idle;
    int     best_idle = -1;
    longint best_refill = 0;
    bring_up();
    measure_dp_latency();
    reg_write(REG_PROFILE_RANGE, {18'h0, 6'(PROFILE_MAIN), 2'b00, 6'(PROFILE_OTHER)});
    load_and_run(PROFILE_MAIN);
    expect_copy(PROFILE_MAIN, "before the step");

    // bank start phase, then the spare ring edges that put the arrival
    // RESET_ROWS + 2 cycles after a bank start
    @(negedge core_clk);
    while (bank_start !== 1'b1)
      @(negedge core_clk);
    bank_phase = cycle;
    for (idle = 0; idle < 16 && best_idle < 0; idle++) begin
      arrival = core_after(ring_load_at(idle)) + dp_latency;
      refill_at = arrival - (RESET_ROWS + 2);
      if ((refill_at - bank_phase) % 8 == 0 && refill_at > cycle + 8 * 4) begin
        best_idle = idle;
        best_refill = refill_at;
      end
    end
    if (best_idle < 0) begin
      fail("datapath reset: no ring load edge fits the refill");
      finish_run();
    end
    foreach (refill_start[engine])
      refill_start[engine] = -1;
    fork
      ring_frame(1, REG_CONTROL, 32'h0000_0003, -1, best_idle);
      begin
        // one interval ahead of the boundary that starts the refill
        while (cycle < best_refill - 11)
          @(negedge core_clk);
        trigger = 1'b1;
        wait_cycles(4);
        trigger = 1'b0;
      end
      begin
        while (ring_dp_reset !== 1'b1)
          @(negedge core_clk);
        #0.1;
        event_cycle = cycle;
        event_done = 1;
        expected_profile = PROFILE_OTHER;
        $display("datapath reset: refill of profile %0d, bank start at cycle %0d, dp_reset high in cycle %0d with %0d of 8 rows written",
                 PROFILE_OTHER, refill_start[0], cycle, rows_written[0]);
        if (refill_start[0] < 0 || rows_written[0] == 0 || rows_written[0] >= 8)
          fail($sformatf("datapath reset: arrived with %0d of 8 rows written", rows_written[0]));
        expect_rows("datapath reset");
      end
    join
    wait_cycles(8 * 4);
    write_control(1, 0);
    wait_cycles(8 * 24);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period));
    foreach (shadow[engine, address]) begin
      shadow[engine][address] = '0;
      shadow_known[engine][address] = 0;
    end
    foreach (rows_written[engine]) begin
      rows_written[engine] = 0;
      write_last[engine] = 0;
      refill_start[engine] = -1;
    end
    $display("case %s, %0d engines, core period %0.4f ns", case_name, NUM_ENGINES, period);
    started = 1;
    case (case_name)
      "bank_write": case_bank_write();
      "chip_reset": case_chip_reset();
      "dp_reset":   case_dp_reset();
      default:      fail($sformatf("unknown case %s", case_name));
    endcase
    if (!event_done)
      fail("the event never happened");
    if (samples_after < 8)
      fail($sformatf("only %0d running samples checked after the event", samples_after));
    foreach (bank_hits[engine])
      if (bank_hits[engine] == 0)
        fail($sformatf("bank %0d took no sample after the event from the copy", engine));
    if (frames_nonzero == 0)
      fail($sformatf("no output sample that is not zero left the tx pins after the event (%0d samples)", frames_after));
    finish_run();
  end

  initial begin
    wait (started);
    wait_until(LIMIT_NS);
    fail($sformatf("case %s still running at %0.0f ns", case_name, $realtime));
    finish_run();
  end

endmodule
