// ----------------------------------------------------------------------------
// echo_path_tb.sv : bit-exact unit testbench for echo_path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module echo_path_tb;

  parameter  NUM_ENGINES = 5;
  localparam BINS        = 8 * NUM_ENGINES;
  localparam LATENCY     = 26;
  localparam real CORE_PERIOD = 11.428;

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         sample_valid = 1'b0;
  reg  [23:0] sample_data = 24'd0;
  reg         run = 1'b0;
  reg         dp_reset = 1'b0;
  reg  [11:0] range_delay = 12'd4;
  reg  [4:0]  output_shift = 5'd0;
  reg  [31:0] doppler_step = 32'd0;
  reg  [5:0]  profile_first = 6'd0;
  reg  [5:0]  profile_last = 6'd0;
  reg         profile_write = 1'b0;
  reg  [5:0]  profile_value = 6'd0;
  reg         trigger = 1'b0;
  wire [5:0]  profile_current;
  wire [15:0] trigger_count;
  reg         coef_req = 1'b0;
  reg         coef_write = 1'b0;
  reg  [11:0] coef_addr = 12'd0;
  reg  [31:0] coef_wdata = 32'd0;
  wire        coef_done;
  wire [31:0] coef_rdata;
  reg         cap_req = 1'b0;
  reg         cap_write = 1'b0;
  reg  [11:0] cap_addr = 12'd0;
  reg  [31:0] cap_wdata = 32'd0;
  wire        cap_done;
  wire [31:0] cap_rdata;
  wire [2:0]  tx_data;
  wire        tx_frame;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  echo_path #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .run             (run),
    .dp_reset        (dp_reset),
    .range_delay     (range_delay),
    .output_shift    (output_shift),
    .doppler_step    (doppler_step),
    .profile_first   (profile_first),
    .profile_last    (profile_last),
    .profile_write   (profile_write),
    .profile_value   (profile_value),
    .trigger         (trigger),
    .profile_current (profile_current),
    .trigger_count   (trigger_count),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .cap_req         (cap_req),
    .cap_write       (cap_write),
    .cap_addr        (cap_addr),
    .cap_wdata       (cap_wdata),
    .cap_done        (cap_done),
    .cap_rdata       (cap_rdata),
    .tx_data         (tx_data),
    .tx_frame        (tx_frame)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // Written from the arithmetic rules alone, sample by sample, with wide
  // signed integers.
  longint     quarter_table [0:256];
  bit  [31:0] bank [0:NUM_ENGINES-1][0:511];
  bit  [63:0] capture_word [0:2047];
  bit  [63:0] capture_known [0:2047];
  longint     model_taps [0:BINS-1];
  longint     written;
  bit  [31:0] phase;
  int         model_profile;
  bit         profile_written;
  int         profile_written_value;
  bit         step_pending;
  int         trigger_rises;
  bit  [23:0] expected_at [longint];
  int         checked_samples;
  int         nonzero_samples;
  int         saturated_sums;
  int         saturated_echoes;
  int         plain_echoes;
  int         errors;

  function automatic longint sign_extend(longint value, int bits);
    return (value << (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low  = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint table_sine(int angle);
    int quadrant = (angle >> 8) & 3;
    int offset   = angle & 255;
    case (quadrant)
      0: return quarter_table[offset];
      1: return quarter_table[256 - offset];
      2: return -quarter_table[offset];
      default: return -quarter_table[256 - offset];
    endcase
  endfunction

  task automatic build_table();
    real value;
    for (int r = 0; r <= 256; r++) begin
      value = 2047.0 * $sin(3.14159265358979323846 * r / 512.0);
      quarter_table[r] = longint'($floor(value + 0.5));
    end
  endtask

  task automatic model_reset();
    written = 0;
    phase   = 0;
    for (int b = 0; b < BINS; b++)
      model_taps[b] = 0;
  endtask

  function automatic bit [23:0] stored_sample(longint location);
    bit [63:0] word = capture_word[location >> 1];
    return (location & 1) ? word[47:24] : word[23:0];
  endfunction

  // one output sample, called when its input sample is handed over
  task automatic model_step(bit [23:0] sample, bit run_now, int delay_setting, int shift, bit [31:0] step,
                            longint due_cycle);
    longint location = written % 4096;
    longint delay    = (delay_setting < 4) ? 4 : delay_setting;
    longint delayed  = 0;
    longint sum_i    = 0;
    longint sum_q    = 0;
    longint total_i;
    longint total_q;
    longint rotated_i;
    longint rotated_q;
    longint echo_i;
    longint echo_q;
    longint sine;
    longint cosine;
    int     angle;

    if (location & 1) begin
      capture_word[location >> 1][63:24]  = {16'd0, sample};
      capture_known[location >> 1][63:24] = {40{1'b1}};
    end else begin
      capture_word[location >> 1][23:0]  = sample;
      capture_known[location >> 1][23:0] = {24{1'b1}};
    end
    if (written - delay >= 0)
      delayed = stored_sample((written - delay) % 4096);
    written++;

    for (int b = BINS - 1; b > 0; b--)
      model_taps[b] = model_taps[b-1];
    model_taps[0] = delayed;

    for (int b = 0; b < BINS; b++) begin
      bit [31:0] coef = bank[b / 8][8 * model_profile + (b % 8)];
      longint x_i  = sign_extend(model_taps[b] >> 12, 12);
      longint x_q  = sign_extend(model_taps[b], 12);
      longint h_i  = sign_extend(coef[11:0], 12);
      longint h_q  = sign_extend(coef[23:12], 12);
      int     s    = coef[27:24];
      longint p_i  = x_i * h_i - x_q * h_q;
      longint p_q  = x_i * h_q + x_q * h_i;
      sum_i += p_i >>> s;
      sum_q += p_q >>> s;
    end

    if (shift == 0) begin
      total_i = sum_i;
      total_q = sum_q;
    end else begin
      total_i = (sum_i + (64'sd1 <<< (shift - 1))) >>> shift;
      total_q = (sum_q + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    if (run_now && (saturate(total_i, 13) != total_i || saturate(total_q, 13) != total_q))
      saturated_sums++;
    total_i = saturate(total_i, 13);
    total_q = saturate(total_q, 13);

    if (!run_now) begin
      phase = 0;
      expected_at[due_cycle] = 24'd0;
      return;
    end

    angle     = phase[31:22];
    sine      = table_sine(angle);
    cosine    = table_sine((angle + 256) % 1024);
    rotated_i = total_i * cosine - total_q * sine;
    rotated_q = total_i * sine + total_q * cosine;
    echo_i    = saturate((rotated_i + 1024) >>> 11, 12);
    echo_q    = saturate((rotated_q + 1024) >>> 11, 12);
    if (echo_i != ((rotated_i + 1024) >>> 11) || echo_q != ((rotated_q + 1024) >>> 11))
      saturated_echoes++;
    else if (echo_i != 0 || echo_q != 0)
      plain_echoes++;
    phase     = phase + step;
    expected_at[due_cycle] = {echo_i[11:0], echo_q[11:0]};
  endtask

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  // The script below sets these. One process applies them to the pins at
  // fixed slot positions and steps the model in the same order.
  longint     cycle;
  int         slot_position;
  bit         want_run;
  int         want_delay;
  int         want_shift;
  bit  [31:0] want_step;
  bit         want_dp_reset;
  bit         want_profile_write;
  int         want_profile_value;
  bit         want_trigger;
  int         trigger_hold;
  int         sample_kind;
  bit         in_reset;
  bit         quiet_expected;
  int         quiet_wait;

  typedef struct {
    bit         write;
    bit [11:0]  address;
    bit [31:0]  data;
  } access_t;

  access_t    coef_queue [$];
  access_t    cap_queue [$];
  bit         coef_busy;
  bit         cap_busy;
  access_t    coef_current;
  access_t    cap_current;
  int         coef_reads_checked;
  int         cap_reads_checked;

  longint     last_frame_cycle;
  longint     frame_phase;
  int         frame_word;
  bit  [23:0] frame_value;
  longint     frame_start_cycle;
  longint     read_cycle_at [longint];
  longint     read_pending_due;
  longint     latency_measured;

  function automatic bit [23:0] random_sample();
    bit [11:0] value_i = $urandom;
    bit [11:0] value_q = $urandom;
    case (sample_kind)
      0: return 24'd0;
      1: begin
        value_i = ($urandom % 2) ? 12'h7ff : 12'h800;
        value_q = ($urandom % 2) ? 12'h7ff : 12'h800;
      end
      2: begin
        value_i = sign_extend($urandom % 64, 7);
        value_q = sign_extend($urandom % 64, 7);
      end
      default: ;
    endcase
    return {value_i, value_q};
  endfunction

  // ==========================================================================
  // Pins and checks, one pass per falling edge
  // ==========================================================================
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      check_outputs();
      drive_inputs();
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    bit [23:0] expected;
    longint    latency;

    // Transmit lane
    if (quiet_expected) begin
      if (tx_frame !== 1'b0 || tx_data !== 3'd0)
        fail("transmit lane not quiet in datapath reset");
    end else if ($isunknown({tx_frame, tx_data})) begin
      fail("transmit lane unknown");
    end
    if (tx_frame === 1'b1) begin
      if (last_frame_cycle > 64 && cycle - last_frame_cycle != 8)
        fail($sformatf("frame spacing %0d", cycle - last_frame_cycle));
      if (cycle > 64 && cycle % 8 != frame_phase)
        fail($sformatf("frame phase %0d, earlier %0d", cycle % 8, frame_phase));
      frame_phase       = cycle % 8;
      last_frame_cycle  = cycle;
      frame_start_cycle = cycle;
      frame_word        = 0;
    end
    if (frame_word < 8 && cycle == frame_start_cycle + frame_word) begin
      frame_value[23 - 3 * frame_word -: 3] = tx_data;
      frame_word++;
      if (frame_word == 8) begin
        expected = expected_at.exists(frame_start_cycle) ? expected_at[frame_start_cycle] : 24'd0;
        if (expected_at.exists(frame_start_cycle))
          expected_at.delete(frame_start_cycle);
        if (frame_value !== expected)
          fail($sformatf("output %06h expected %06h", frame_value, expected));
        checked_samples++;
        if (expected != 0)
          nonzero_samples++;
        if (read_cycle_at.exists(frame_start_cycle)) begin
          latency = cycle - 1 - read_cycle_at[frame_start_cycle];
          read_cycle_at.delete(frame_start_cycle);
          if (latency_measured == 0)
            latency_measured = latency;
          else if (latency != latency_measured)
            fail($sformatf("latency %0d, earlier %0d", latency, latency_measured));
        end
      end
    end

    // Delayed read issue, for the latency figure
    if (dut.u_capture_line.stream_issued === 1'b1 && read_pending_due != 0) begin
      read_cycle_at[read_pending_due] = cycle;
      read_pending_due = 0;
    end

    // Profile and trigger count
    if (slot_position == 0 && profile_current !== model_profile[5:0])
      fail($sformatf("profile %0d expected %0d", profile_current, model_profile));
    if (slot_position == 0 && trigger_count !== trigger_rises[15:0])
      fail($sformatf("trigger count %0d expected %0d", trigger_count, trigger_rises));

    // Ring accesses
    if (coef_done === 1'b1) begin
      if (!coef_busy)
        fail("coefficient done without a request");
      if (coef_current.write) begin
        bank[coef_current.address[11:9]][coef_current.address[8:0]] = coef_current.data;
      end else begin
        if (coef_rdata !== bank[coef_current.address[11:9]][coef_current.address[8:0]])
          fail($sformatf("coefficient read %03h gave %08h expected %08h", coef_current.address, coef_rdata,
                         bank[coef_current.address[11:9]][coef_current.address[8:0]]));
        coef_reads_checked++;
      end
      coef_busy = 0;
    end
    if (cap_done === 1'b1) begin
      if (!cap_busy)
        fail("capture done without a request");
      if (cap_current.write) begin
        if (cap_current.address[0]) begin
          capture_word[cap_current.address[11:1]][63:32]  = cap_current.data;
          capture_known[cap_current.address[11:1]][63:32] = {32{1'b1}};
        end else begin
          capture_word[cap_current.address[11:1]][31:0]  = cap_current.data;
          capture_known[cap_current.address[11:1]][31:0] = {32{1'b1}};
        end
      end else begin
        bit [63:0] word  = capture_word[cap_current.address[11:1]];
        bit [63:0] known = capture_known[cap_current.address[11:1]];
        bit [31:0] mask  = cap_current.address[0] ? known[63:32] : known[31:0];
        bit [31:0] value = cap_current.address[0] ? word[63:32] : word[31:0];
        if (((cap_rdata ^ value) & mask) != 0 || $isunknown(cap_rdata & mask))
          fail($sformatf("capture read %03h gave %08h expected %08h mask %08h", cap_current.address, cap_rdata,
                         value, mask));
        cap_reads_checked++;
      end
      cap_busy = 0;
    end
  endtask

  task automatic drive_inputs();
    sample_valid  = 1'b0;
    profile_write = 1'b0;
    coef_req      = 1'b0;
    cap_req       = 1'b0;
    slot_position = (slot_position + 1) % 8;

    // Sample and the settings that go with it
    if (slot_position == 0) begin
      sample_valid = 1'b1;
      sample_data  = random_sample();
      run          = want_run;
      range_delay  = want_delay;
      output_shift = want_shift;
      doppler_step = want_step;
      if (profile_written)
        model_profile = profile_written_value;
      else if (step_pending)
        model_profile = (model_profile == profile_last) ? profile_first : (model_profile + 1) % 64;
      profile_written = 0;
      step_pending    = 0;
      if (!in_reset) begin
        model_step(sample_data, run, range_delay, output_shift, doppler_step, cycle + LATENCY);
        read_pending_due = cycle + LATENCY;
      end
    end

    // Datapath reset, changed away from the sample
    if (slot_position == 3 && want_dp_reset != dp_reset) begin
      dp_reset = want_dp_reset;
      if (want_dp_reset) begin
        in_reset         = 1;
        quiet_wait       = 2;
        last_frame_cycle = 0;
        frame_word       = 8;
        expected_at.delete();
        model_reset();
      end else begin
        in_reset       = 0;
        quiet_expected = 0;
      end
    end
    if (quiet_wait > 0) begin
      quiet_wait--;
      if (quiet_wait == 0)
        quiet_expected = 1;
    end

    // Profile write and trigger, right after the boundary
    if (slot_position == 1 && want_profile_write) begin
      profile_write         = 1'b1;
      profile_value         = want_profile_value;
      profile_written       = 1;
      profile_written_value = want_profile_value;
      want_profile_write    = 0;
    end
    if (slot_position == 1 && want_trigger) begin
      trigger       = 1'b1;
      trigger_hold  = 3;
      step_pending  = 1;
      trigger_rises++;
      want_trigger  = 0;
    end else if (trigger_hold > 0) begin
      trigger_hold--;
      if (trigger_hold == 0)
        trigger = 1'b0;
    end

    // Ring accesses, one at a time per memory
    if (!coef_busy && coef_queue.size() > 0 && run == 1'b0) begin
      coef_current = coef_queue.pop_front();
      coef_req     = 1'b1;
      coef_write   = coef_current.write;
      coef_addr    = coef_current.address;
      coef_wdata   = coef_current.data;
      coef_busy    = 1;
    end
    if (!cap_busy && cap_queue.size() > 0 && !in_reset) begin
      cap_current = cap_queue.pop_front();
      cap_req     = 1'b1;
      cap_write   = cap_current.write;
      cap_addr    = cap_current.address;
      cap_wdata   = cap_current.data;
      cap_busy    = 1;
    end
  endtask

  // ==========================================================================
  // Script helpers
  // ==========================================================================
  task automatic wait_samples(int count);
    repeat (8 * count) @(negedge clk);
  endtask

  task automatic wait_accesses();
    while (coef_busy || cap_busy || coef_queue.size() > 0 || cap_queue.size() > 0)
      @(negedge clk);
  endtask

  task automatic coef_access(bit write, int engine, int address, bit [31:0] data);
    access_t access;
    access.write   = write;
    access.address = {engine[2:0], address[8:0]};
    access.data    = data;
    coef_queue.push_back(access);
  endtask

  task automatic cap_access(bit write, int address, bit [31:0] data);
    access_t access;
    access.write   = write;
    access.address = address[11:0];
    access.data    = data;
    cap_queue.push_back(access);
  endtask

  function automatic bit [31:0] random_coefficient(int kind);
    bit [31:0] word = $urandom;
    case (kind)
      0: word[27:24] = $urandom % 16;
      1: begin
        word[11:0]  = ($urandom % 2) ? 12'h800 : 12'h7ff;
        word[23:12] = ($urandom % 2) ? 12'h800 : 12'h7ff;
        word[27:24] = $urandom % 3;
      end
      default: word[27:24] = 8 + $urandom % 8;
    endcase
    return word;
  endfunction

  task automatic random_settings();
    want_delay = ($urandom % 8 == 0) ? $urandom % 4096 : $urandom % 64;
    want_shift = ($urandom % 4 == 0) ? $urandom % 32 : 12 + $urandom % 14;
    case ($urandom % 5)
      0: want_step = 32'd0;
      1: want_step = 32'h2000_0000 * ($urandom % 8);
      default: want_step = $urandom;
    endcase
  endtask

  task automatic random_events();
    if ($urandom % 4 == 0)
      want_trigger = 1;
    if ($urandom % 6 == 0) begin
      want_profile_write = 1;
      want_profile_value = $urandom % 64;
    end
    if ($urandom % 3 == 0)
      cap_access(0, $urandom % 4096, 0);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  int seed;
  int samples;
  int address;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("samples=%d", samples))
      samples = 600;
    void'($urandom(seed));
    $display("seed %0d engines %0d samples %0d", seed, NUM_ENGINES, samples);
    build_table();
    model_reset();
    model_profile = 0;
    sample_kind   = 3;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Coefficients in every word, a sample of them read back
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      for (int address = 0; address < 512; address++)
        coef_access(1, engine, address, random_coefficient($urandom % 3));
    wait_accesses();
    for (int index = 0; index < 64; index++)
      coef_access(0, $urandom % NUM_ENGINES, $urandom % 512, 0);
    wait_accesses();

    // Capture memory written and read back away from the stream
    for (int index = 0; index < 8; index++) begin
      address = 3000 + $urandom % 1000;
      cap_access(1, address, $urandom);
      cap_access(0, address, 0);
    end
    wait_accesses();

    profile_first = $urandom % 64;
    profile_last  = $urandom % 64;
    want_profile_write = 1;
    want_profile_value = profile_first;
    wait_samples(2);

    // Echo runs in stretches with new settings and stops for new
    // coefficients. Two early stretches end in a datapath reset, so a long
    // run also passes the wrap of the delay line.
    for (int stretch = 0; stretch < samples / 40; stretch++) begin
      sample_kind = $urandom % 4;
      random_settings();
      want_run = 1;
      for (int index = 0; index < 40; index++) begin
        if ($urandom % 8 == 0)
          random_settings();
        random_events();
        wait_samples(1);
      end
      case (stretch % 4)
        1: begin
          want_run = 0;
          wait_samples(0);
          for (int index = 0; index < 16; index++)
            coef_access(1, $urandom % NUM_ENGINES, $urandom % 512, random_coefficient($urandom % 3));
          for (int index = 0; index < 4; index++)
            coef_access(0, $urandom % NUM_ENGINES, $urandom % 512, 0);
          wait_accesses();
        end
        2: if (stretch < 8) begin
          want_dp_reset = 1;
          wait_samples(3);
          want_dp_reset = 0;
          cap_access(0, $urandom % 4096, 0);
          wait_samples(1);
        end
        3: begin
          want_run = 0;
          wait_samples(2);
          cap_access(1, 2 * ($urandom % 2048) + 1, $urandom);
          wait_accesses();
        end
        default: ;
      endcase
    end
    // Full-scale sum stepped through every table angle
    if (samples >= 2000) begin
      sample_kind = 1;
      want_shift  = 0;
      want_step   = 32'h0040_0000;
      want_delay  = 4;
      want_run    = 1;
      wait_samples(1100);
    end

    want_run = 0;
    wait_samples(6);

    $display("FIGURE read_to_last_tx_word_cycles %0d", latency_measured);
    $display("checked %0d output samples: %0d nonzero, %0d within range, %0d saturated sums, %0d saturated echoes",
             checked_samples, nonzero_samples, plain_echoes, saturated_sums, saturated_echoes);
    $display("checked %0d coefficient and %0d capture reads", coef_reads_checked, cap_reads_checked);
    if (errors == 0 && checked_samples > samples && nonzero_samples > samples / 4 && plain_echoes > samples / 8 &&
        saturated_sums > 0 && saturated_echoes > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
