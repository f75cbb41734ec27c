// ============================================================================
// link_tb.sv : unit testbench of the link with a lane source model
// ============================================================================

`timescale 1ns/1ps

module link_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real      CORE_PERIOD    = 1000.0 / 87.5;
  localparam real      FIRST_EDGE     = 5.0;
  localparam int       LAUNCH_EDGE    = 400;
  localparam int       DATA_START     = 4;
  localparam int       BROKEN_FRAMES  = 3;
  localparam int       FRAMES         = 4096;
  localparam int       DEFAULT_OFFSET = 54;
  localparam bit [5:0] TRAIN          = 6'b101100;
  localparam bit [5:0] MARK           = 6'b010011;
  localparam bit [5:0] OTHER          = 6'b000111;

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    longint unsigned value = next_random() >> 11;
    return low + (high - low) * (real'(value) / 9007199254740992.0);
  endfunction

  function automatic int random_int(int low, int high);
    return low + int'((next_random() >> 8) % longint'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        lane_clock [4];
  logic [2:0]  lane_pins [4];
  logic [7:0]  release_offset = 8'd200;
  logic [3:0]  retrain_start = 4'd0;

  wire  [3:0]  rx_clk = {lane_clock[3], lane_clock[2], lane_clock[1], lane_clock[0]};
  wire  [11:0] rx_data = {lane_pins[3], lane_pins[2], lane_pins[1], lane_pins[0]};
  wire         rst_n;
  wire  [3:0]  rx_rst_n;
  wire  [3:0]  retrain_busy;
  wire  [3:0]  lane_aligned;
  wire         link_locked;
  wire  [3:0]  late_marker_event;
  wire         loss_of_lock_event;
  wire  [3:0]  buffer_error_event;
  wire  [31:0] marker_positions;
  wire  [7:0]  frame_count;
  wire         sample_valid;
  wire  [23:0] sample_data;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_reset
      reset_sync u_lane_reset (
        .clk       (rx_clk[lane_index]),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rx_rst_n[lane_index])
      );
    end
  endgenerate

  link dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data            (rx_data),
    .release_offset     (release_offset),
    .retrain_start      (retrain_start),
    .retrain_busy       (retrain_busy),
    .lane_aligned       (lane_aligned),
    .link_locked        (link_locked),
    .late_marker_event  (late_marker_event),
    .loss_of_lock_event (loss_of_lock_event),
    .buffer_error_event (buffer_error_event),
    .marker_positions   (marker_positions),
    .frame_count        (frame_count),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data)
  );

  // --------------------------------------------------------------------------
  // Core clock and board reset rule
  // --------------------------------------------------------------------------

  int edge_index = -1;

  initial begin
    forever begin
      #(FIRST_EDGE + (edge_index + 1) * CORE_PERIOD - $realtime);
      edge_index = edge_index + 1;
      clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // rst_n rises 5 ns to 9 ns after the edge that launches multiframe 0
  real reset_release;

  task automatic board_reset();
    rst_pin_n = 1'b0;
    #(FIRST_EDGE + LAUNCH_EDGE * CORE_PERIOD + reset_release - $realtime);
    rst_pin_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Lane source
  // --------------------------------------------------------------------------

  real delay_target [4];
  real delay_now    [4];
  real wander_size  [4];
  real wander_words [4];
  real wander_phase [4];
  bit  odd_halves   [4];
  int  broken_kind  [4];
  bit  training     [4][FRAMES];

  function automatic bit [23:0] sample_of(int word);
    bit [31:0] mixed = 32'(word) * 32'h9E3779B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 13);
    return mixed[23:0];
  endfunction

  function automatic int frame_of(int word);
    return (word >= 0) ? word / 32 : -((31 - word) / 32);
  endfunction

  function automatic bit [5:0] lane_word(int lane, int word);
    int frame    = frame_of(word);
    int position = word - 32 * frame;
    bit [23:0] sample;
    // Broken training for the search checks: kind 1 never sends four TRAIN
    // words in a row, kind 2 ends every multiframe with a word other than
    // TRAIN, so that MARK_WAIT falls back to SEARCH before each marker.
    if ((frame >= 0) && (frame < BROKEN_FRAMES) && (position != 0)) begin
      if ((broken_kind[lane] == 1) && (position % 4 == 0))
        return OTHER;
      if ((broken_kind[lane] == 2) && (position == 31))
        return OTHER;
    end
    if ((frame < 0) || (frame >= FRAMES) || training[lane][frame])
      return (position == 0) ? MARK : TRAIN;
    sample = sample_of(word);
    return sample[23 - 6 * lane -: 6];
  endfunction

  function automatic bit [23:0] expected_sample(int word);
    bit [23:0] sample;
    for (int lane = 0; lane < 4; lane++)
      sample[23 - 6 * lane -: 6] = lane_word(lane, word);
    return sample;
  endfunction

  // Lane delay of word m: slews to its target by at most 2 core cycles per
  // word, plus a slow sine wander that never leaves 0 to 31 core cycles.
  function automatic real lane_delay(int lane, int word);
    real step = delay_target[lane] - delay_now[lane];
    real delay;
    if (step > 2.0)
      step = 2.0;
    if (step < -2.0)
      step = -2.0;
    delay_now[lane] = delay_now[lane] + step;
    delay = delay_now[lane] + wander_size[lane] *
            $sin(6.283185307 * word / wander_words[lane] + wander_phase[lane]);
    if (delay < 0.0)
      delay = 0.0;
    if ((delay > 31.0) && (delay_now[lane] <= 31.0))
      delay = 31.0;
    return delay;
  endfunction

  function automatic real rise_time(int word, real delay);
    return FIRST_EDGE + (LAUNCH_EDGE + 8 * word + delay) * CORE_PERIOD;
  endfunction

  task automatic lane_source(int lane);
    int  word = -(LAUNCH_EDGE / 8) + 4;
    real rise = rise_time(word, lane_delay(lane, word));
    real rise_next;
    real fall;
    bit [5:0] current;
    bit [5:0] previous;
    lane_clock[lane] = 1'b0;
    lane_pins[lane]  = 3'd0;
    forever begin
      rise_next = rise_time(word + 1, lane_delay(lane, word + 1));
      fall      = (rise + rise_next) / 2.0;
      current   = lane_word(lane, word);
      previous  = lane_word(lane, word - 1);

      #(rise - $realtime);
      lane_clock[lane] = 1'b1;
      #(random_real(3.0, 20.5));
      lane_pins[lane] = odd_halves[lane] ? previous[2:0] : current[5:3];

      #(fall - $realtime);
      lane_clock[lane] = 1'b0;
      #(random_real(3.0, 20.5));
      lane_pins[lane] = odd_halves[lane] ? current[5:3] : current[2:0];

      word = word + 1;
      rise = rise_next;
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int  errors = 0;
  int  samples_checked = 0;
  int  locks = 0;
  int  lock_frame_first = -1;
  int  lock_frame_spread = 0;
  int  loss_events = 0;
  int  late_events [4] = '{0, 0, 0, 0};
  int  buffer_events [4] = '{0, 0, 0, 0};
  bit  allow_loss = 1'b0;
  bit  allow_late [4] = '{0, 0, 0, 0};
  bit  allow_buffer [4] = '{0, 0, 0, 0};
  int  last_valid = -1;
  int  offset_changed = -1000;
  bit  locked_before = 1'b0;
  int  last_lock_cycle = -1;
  int  first_loss_cycle = -1;
  int  first_buffer_cycle [4] = '{-1, -1, -1, -1};
  bit  verbose = 1'b0;

  task automatic fail(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", edge_index, text);
  endtask

  // Checks run at the falling edge, in the middle of the cycle that began at
  // rising edge edge_index, to stay clear of the design's own updates.
  always @(negedge clk) begin
    int cycle;
    int word;
    int relative;
    cycle = edge_index;

    if (rst_n) begin
      if ($isunknown({retrain_busy, lane_aligned, link_locked, late_marker_event, loss_of_lock_event,
                      buffer_error_event, marker_positions, frame_count, sample_valid}))
        fail("unknown value on a status output");
      if (sample_valid && $isunknown(sample_data))
        fail("unknown value in a sample");

      // frame counter follows the board rule
      if (frame_count != 8'((cycle - LAUNCH_EDGE - 2) & 255))
        fail($sformatf("frame count %0d", frame_count));

      // sample strobe every 8 cycles, one cycle after the read phase
      if (sample_valid) begin
        if ((last_valid >= 0) && (cycle - last_valid != 8) && (cycle - offset_changed > 16))
          fail($sformatf("sample_valid spacing %0d", cycle - last_valid));
        if ((frame_count[2:0] != 3'(release_offset + 8'd1)) && (cycle - offset_changed > 16))
          fail("sample_valid phase");
        last_valid = cycle;

        relative = cycle - LAUNCH_EDGE - int'(release_offset) - 3;
        if (link_locked) begin
          if (relative % 8 != 0) begin
            fail("locked sample off the word grid");
          end else begin
            word = relative / 8;
            samples_checked = samples_checked + 1;
            if (sample_data !== expected_sample(word))
              fail($sformatf("sample %0d is %06h, expected %06h", word, sample_data, expected_sample(word)));
          end
        end else if (sample_data !== 24'd0) begin
          fail($sformatf("sample %06h while not locked", sample_data));
        end
      end

      // lock always at F = R
      if (verbose && (link_locked != locked_before))
        $display("cycle %0d F %0d: link_locked %0d", cycle, frame_count, link_locked);
      if (link_locked && !locked_before) begin
        locks = locks + 1;
        last_lock_cycle = cycle;
        if (frame_count != release_offset + 8'd1)
          fail($sformatf("locked at F = %0d, R = %0d", frame_count - 8'd1, release_offset));
        relative = (cycle - LAUNCH_EDGE) % 256;
        if (lock_frame_first < 0)
          lock_frame_first = relative;
        else if (relative != lock_frame_first)
          lock_frame_spread = 1;
      end
      locked_before = link_locked;

      // events
      if (loss_of_lock_event) begin
        if (verbose)
          $display("cycle %0d F %0d: loss of lock", cycle, frame_count);
        if (loss_events == 0)
          first_loss_cycle = cycle;
        loss_events = loss_events + 1;
        if (!allow_loss)
          fail("loss of lock");
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (late_marker_event[lane]) begin
          late_events[lane] = late_events[lane] + 1;
          if (!allow_late[lane])
            fail($sformatf("late marker on lane %0d", lane));
        end
        if (buffer_error_event[lane]) begin
          if (buffer_events[lane] == 0)
            first_buffer_cycle[lane] = cycle;
          buffer_events[lane] = buffer_events[lane] + 1;
          if (!allow_buffer[lane])
            fail($sformatf("buffer error on lane %0d", lane));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retrain hazards
  // --------------------------------------------------------------------------

  // A lane overflow while that lane's retrain runs is an error, even where
  // the read side hides it from buffer_error_event. A pointer may move other
  // than one Gray step forward only while the far side ignores it: the read
  // pointer while the lane acknowledges its reset, the write pointer while
  // the core holds the lane.
  int  retrain_overflows [4] = '{0, 0, 0, 0};
  int  pointer_jumps [4] = '{0, 0, 0, 0};

  function automatic bit gray_step(logic [3:0] old_code, logic [3:0] new_code);
    logic [3:0] binary_old;
    logic [3:0] binary_new;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary_old[bit_index] = ^(old_code >> bit_index);
      binary_new[bit_index]  = ^(new_code >> bit_index);
    end
    return binary_new == binary_old + 4'd1;
  endfunction

  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_hazard
      wire [3:0]  read_gray  = dut.read_pointer_gray[4*lane_index +: 4];
      wire [3:0]  write_gray = dut.write_pointer_gray[4*lane_index +: 4];
      logic [3:0] read_before = 4'd0;
      logic [3:0] write_before = 4'd0;

      always @(dut.g_lane[lane_index].u_lane_rx.overflow_toggle) begin
        if (retrain_busy[lane_index] === 1'b1) begin
          retrain_overflows[lane_index] = retrain_overflows[lane_index] + 1;
          fail($sformatf("lane %0d overflow during its retrain", lane_index));
        end
      end

      always @(read_gray) begin
        if ((rst_n === 1'b1) && !gray_step(read_before, read_gray) &&
            (dut.g_lane[lane_index].u_lane_rx.retrain_ack !== 1'b1)) begin
          pointer_jumps[lane_index] = pointer_jumps[lane_index] + 1;
          fail($sformatf("lane %0d read pointer jumped from %b to %b while the lane was out of reset",
                         lane_index, read_before, read_gray));
        end
        read_before = read_gray;
      end

      always @(write_gray) begin
        if ((rx_rst_n[lane_index] === 1'b1) && !gray_step(write_before, write_gray) &&
            (retrain_busy[lane_index] !== 1'b1)) begin
          pointer_jumps[lane_index] = pointer_jumps[lane_index] + 1;
          fail($sformatf("lane %0d write pointer jumped from %b to %b while the core read it",
                         lane_index, write_before, write_gray));
        end
        write_before = write_gray;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  function automatic int frame_now();
    return (edge_index - LAUNCH_EDGE) / 256;
  endfunction

  function automatic int position(int lane);
    return int'(marker_positions[8 * lane +: 8]);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for the core cycle with F = value in multiframe frame
  task automatic wait_frame(int frame, int value);
    while (edge_index < LAUNCH_EDGE + 2 + 256 * frame + value)
      @(posedge clk);
  endtask

  task automatic set_offset(int value);
    @(negedge clk);
    release_offset = 8'(value);
    offset_changed = edge_index;
  endtask

  function automatic bit [3:0] lane_ack();
    return {dut.g_lane[3].u_lane_rx.retrain_ack, dut.g_lane[2].u_lane_rx.retrain_ack,
            dut.g_lane[1].u_lane_rx.retrain_ack, dut.g_lane[0].u_lane_rx.retrain_ack};
  endfunction

  // Retrain lanes while the source sends training for the next two
  // multiframes, then check the handshake and the relock point. With twice
  // set, the second retrain starts gap cycles after the first ends.
  task automatic retrain(int lanes, bit expect_relock, bit twice = 1'b0, int gap = 0);
    int frame = frame_now();
    int start_cycle;
    bit [3:0] acknowledged;
    bit [3:0] retrain_busy_before;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        for (int next = frame + 1; next <= frame + 2; next++)
          training[lane][next] = 1'b1;
      end
    end
    @(negedge clk);
    for (int round = 0; round < (twice ? 2 : 1); round++) begin
      if (round > 0)
        repeat (gap) @(negedge clk);
      acknowledged = 4'd0;
      retrain_start = 4'(lanes);
      start_cycle = edge_index;
      if (verbose)
        $display("cycle %0d: retrain lanes %b, busy %b", edge_index, 4'(lanes), retrain_busy);
      @(negedge clk);
      retrain_start = 4'd0;
      if ((retrain_busy & 4'(lanes)) != 4'(lanes))
        fail("retrain_busy not set the cycle after the start");
      retrain_busy_before = retrain_busy;
      @(negedge clk);
      if (link_locked)
        fail("still locked during a retrain");
      while ((retrain_busy & 4'(lanes)) != 4'd0) begin
        @(negedge clk);
        acknowledged = acknowledged | (lane_ack() & 4'(lanes));
        if (((retrain_busy_before & ~retrain_busy) & lane_ack()) != 4'd0)
          fail("retrain_busy fell while the lane acknowledge was high");
        retrain_busy_before = retrain_busy;
        if (edge_index - start_cycle > 200)
          break;
      end
      if (acknowledged != 4'(lanes))
        fail("retrain ended without a lane acknowledge");
      if ((retrain_busy & 4'(lanes)) != 4'd0)
        fail("retrain handshake did not end");
      if ((lane_aligned & 4'(lanes)) != 4'd0)
        fail("retrained lane still aligned after the handshake");
      if ((lane_aligned | 4'(lanes)) != 4'hF)
        fail("another lane lost alignment during a retrain");
    end
    if (twice && (frame_now() != frame))
      fail("retrain handshakes ran into the next multiframe");
    if (expect_relock) begin
      wait_frame(frame + 2, int'(release_offset) + 4);
      if (!link_locked)
        fail($sformatf("no relock two multiframes after the retrain of lanes %b", 4'(lanes)));
      else if (last_lock_cycle != LAUNCH_EDGE + 2 + 256 * (frame + 2) + int'(release_offset) + 1)
        fail($sformatf("relock in cycle %0d", last_lock_cycle));
    end
  endtask

  task automatic step_delay(int lane, real step);
    delay_target[lane] = delay_target[lane] + step;
  endtask

  // R for which every current marker is just out of reach, used while the
  // positions are measured so that no lock happens at the default offset
  task automatic measure_positions(output int earliest, output int latest);
    wait_frame(1, 120);
    earliest = 255;
    latest   = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (position(lane) < earliest)
        earliest = position(lane);
      if (position(lane) > latest)
        latest = position(lane);
    end
    $display("marker positions %0d %0d %0d %0d", position(0), position(1), position(2), position(3));
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  string scenario;
  int    seed;
  int    frames_run;

  task automatic scenario_latency();
    int lanes;
    int offset;
    if (!$value$plusargs("offset=%d", offset))
      offset = DEFAULT_OFFSET;
    set_offset(offset);
    wait_frame(2, offset + 4);
    if (!link_locked)
      fail("no lock after training");

    // retrains start once the source sends data, so that a retrained lane
    // can only align on the training that the retrain itself asks for
    wait_frame(DATA_START + 1, 0);
    for (int count = 0; count < 8; count++) begin
      wait_cycles(random_int(200, 700));
      lanes = (random_int(0, 3) == 0) ? random_int(1, 15) : (1 << random_int(0, 3));
      if (count == 4) begin
        while ((edge_index - LAUNCH_EDGE) % 256 > 60)
          @(posedge clk);
        retrain(lanes, 1'b1, 1'b1);
      end else begin
        retrain(lanes, 1'b1);
      end
    end
    wait_cycles(2000);
  endtask

  task automatic scenario_window(bit upper);
    int earliest;
    int latest;
    int offset;
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b1;
    measure_positions(earliest, latest);
    offset = upper ? earliest + 42 : latest + 3;
    set_offset(offset);
    wait_frame(1, 250);
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b0;
    $display("release offset %0d", offset);
    wait_frame(2, offset + 4);
    if (!link_locked)
      fail("no lock at the window edge");
    wait_frame(frames_run, 0);
    if (!link_locked)
      fail("lock lost at the window edge");
  endtask

  // Retrains with the buffer of the target lane nearly full (d = 42), nearly
  // empty (d = 3), or empty (retrained again while it still searches). The
  // start cycle is random, and so is the lane phase through the seed.
  task automatic scenario_retrain();
    string fill;
    int    earliest;
    int    latest;
    int    offset;
    int    target;
    int    lanes;
    int    retrains;
    if (!$value$plusargs("fill=%s", fill))
      fill = "high";
    if (!$value$plusargs("retrains=%d", retrains))
      retrains = 12;
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b1;
    measure_positions(earliest, latest);

    target = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if ((fill == "high") && (position(lane) == earliest))
        target = lane;
      if ((fill == "low") && (position(lane) == latest))
        target = lane;
    end
    case (fill)
      "high":  offset = earliest + 42;
      "low":   offset = latest + 3;
      "empty": offset = DEFAULT_OFFSET;
      default: begin
        fail({"unknown fill ", fill});
        offset = DEFAULT_OFFSET;
      end
    endcase
    set_offset(offset);
    wait_frame(1, 250);
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b0;
    $display("release offset %0d, target lane %0d", offset, target);
    wait_frame(2, offset + 4);
    if (!link_locked)
      fail("no lock before the retrains");

    wait_frame(DATA_START + 1, 0);
    for (int count = 0; count < retrains; count++) begin
      lanes = (1 << target);
      if (random_int(0, 1) == 1)
        lanes = lanes | random_int(0, 15);
      if (fill == "empty") begin
        wait_frame(frame_now() + 1, random_int(0, 60));
        retrain(lanes, 1'b1, 1'b1, random_int(0, 100));
      end else begin
        wait_frame(frame_now() + 1, random_int(0, 200));
        retrain(lanes, 1'b1);
      end
    end
    wait_cycles(1000);

    $display("%0d retrains, %0d locks, overflows in retrains %0d %0d %0d %0d, pointer jumps %0d %0d %0d %0d",
             retrains, locks, retrain_overflows[0], retrain_overflows[1], retrain_overflows[2],
             retrain_overflows[3], pointer_jumps[0], pointer_jumps[1], pointer_jumps[2], pointer_jumps[3]);
  endtask

  // two multiframes: a late marker in each, on exactly the lanes out of window
  task automatic check_late();
    int distance;
    for (int lane = 0; lane < 4; lane++) begin
      distance = (int'(release_offset) - position(lane)) & 255;
      if ((late_events[lane] != 0) != ((distance < 3) || (distance > 42)))
        fail($sformatf("late marker count %0d on lane %0d with d = %0d", late_events[lane], lane, distance));
      else if ((late_events[lane] != 0) && (late_events[lane] != 2))
        fail($sformatf("late marker count %0d on lane %0d over two multiframes", late_events[lane], lane));
    end
  endtask

  task automatic scenario_late();
    int earliest;
    int latest;
    int late_lane;
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b1;
    measure_positions(earliest, latest);

    // marker 1 cycle after R on the latest lane, then 43 before R on the earliest
    set_offset(latest + 1);
    wait_frame(3, 0);
    late_events = '{0, 0, 0, 0};
    wait_frame(5, 0);
    check_late();
    if (locks != 0)
      fail("locked with a late marker");

    set_offset(earliest + 43);
    wait_frame(6, 0);
    late_events = '{0, 0, 0, 0};
    wait_frame(8, 0);
    check_late();
    if (locks != 0)
      fail("locked with a late marker");

    // back inside the window: the retrain makes the lanes show markers again
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b0;
    set_offset(DEFAULT_OFFSET);
    retrain(4'hF, 1'b1);
    wait_cycles(2000);
  endtask

  task automatic scenario_loss();
    int earliest;
    int latest;
    int frame;
    int slack;
    int errors_before;
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b1;
    measure_positions(earliest, latest);
    set_offset(position(0) + 42);
    wait_frame(1, 250);
    for (int lane = 0; lane < 4; lane++)
      allow_late[lane] = 1'b0;
    wait_frame(5, 0);
    if (!link_locked)
      fail("no lock before the error cases");

    // lane 0 eight cycles earlier at d = 42: the writer overflows
    allow_loss = 1'b1;
    allow_buffer[0] = 1'b1;
    allow_late[0] = 1'b1;
    step_delay(0, -8.0);
    wait_cycles(600);
    if ((buffer_events[0] == 0) || (loss_events == 0) || link_locked)
      fail("no overflow and loss of lock after lane 0 moved 8 cycles earlier");
    step_delay(0, 8.0);
    frame = frame_now();
    wait_frame(frame + 3, 0);
    if (!link_locked)
      fail("no relock after lane 0 returned");

    // three words earlier: a second overflow is reported as well
    errors_before = buffer_events[0];
    step_delay(0, -24.0);
    wait_cycles(600);
    if ((buffer_events[0] == errors_before) || link_locked)
      fail("no second buffer error after lane 0 moved 24 cycles earlier");
    step_delay(0, 24.0);
    frame = frame_now();
    wait_frame(frame + 3, 0);
    allow_loss = 1'b0;
    allow_buffer[0] = 1'b0;
    allow_late[0] = 1'b0;
    if (!link_locked)
      fail("no relock after lane 0 returned again");

    // lane 1 later by less than its slack: the buffer absorbs it
    slack = int'(release_offset) - position(1);
    step_delay(1, real'(slack - 6));
    frame = frame_now();
    wait_frame(frame + 3, 0);
    if (!link_locked)
      fail("lock lost while lane 1 moved within its slack");
    step_delay(1, -real'(slack - 6));
    wait_frame(frame + 5, 0);
    if (!link_locked)
      fail("lock lost while lane 1 moved back");

    // lane 2 later than its slack: reads from an empty buffer
    loss_events = 0;
    allow_loss = 1'b1;
    allow_buffer[2] = 1'b1;
    allow_late[2] = 1'b1;
    slack = int'(release_offset) - position(2);
    step_delay(2, real'(slack + 4));
    frame = frame_now();
    wait_frame(frame + 2, 0);
    if ((buffer_events[2] == 0) || (loss_events == 0) || link_locked)
      fail("no buffer error and loss of lock after lane 2 moved past its slack");
    else if (first_buffer_cycle[2] != first_loss_cycle)
      fail("the empty read and the loss of lock are reported in different cycles");
    step_delay(2, -real'(slack + 4));
    wait_frame(frame + 5, 0);
    allow_loss = 1'b0;
    allow_late[2] = 1'b0;
    allow_buffer[2] = 1'b0;
    if (!link_locked)
      fail("no relock after lane 2 returned");
    wait_cycles(1000);
  endtask

  // Lanes 0 and 1 get broken training up to multiframe 3 and may only align
  // on the marker of multiframe 4, the others align on multiframe 1.
  task automatic scenario_search();
    set_offset(DEFAULT_OFFSET);
    wait_frame(BROKEN_FRAMES + 1, 0);
    if (lane_aligned != 4'b1100)
      fail($sformatf("lanes aligned %b before good training", lane_aligned));
    if (link_locked)
      fail("locked before good training");
    wait_frame(BROKEN_FRAMES + 1, DEFAULT_OFFSET + 4);
    if ((lane_aligned != 4'hF) || !link_locked)
      fail($sformatf("lanes aligned %b and locked %0d after good training", lane_aligned, link_locked));
    if (last_lock_cycle != LAUNCH_EDGE + 2 + 256 * (BROKEN_FRAMES + 1) + DEFAULT_OFFSET + 1)
      fail($sformatf("lock in cycle %0d", last_lock_cycle));
    wait_cycles(2000);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    real low;
    real high;
    real phase_step;
    bit  spread;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("frames=%d", frames_run))
      frames_run = 12;
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(next_random());

    reset_release = random_real(5.0, 9.0);
    low  = 0.0;
    high = 31.0;
    if (scenario == "loss")
      high = 20.0;
    for (int lane = 0; lane < 4; lane++) begin
      delay_target[lane] = random_real(low, high);
      wander_size[lane]  = 0.0;
      wander_words[lane] = random_real(400.0, 3000.0);
      wander_phase[lane] = random_real(0.0, 6.283185307);
      odd_halves[lane]   = 1'b0;
      broken_kind[lane]  = 0;
      for (int frame = 0; frame < FRAMES; frame++)
        training[lane][frame] = (frame < DATA_START + ((scenario == "search") ? 3 : 0));
    end

    // delays from the command line, d0..d3, and a phase sweep index
    void'($value$plusargs("d0=%f", delay_target[0]));
    void'($value$plusargs("d1=%f", delay_target[1]));
    void'($value$plusargs("d2=%f", delay_target[2]));
    void'($value$plusargs("d3=%f", delay_target[3]));
    if ($value$plusargs("phase=%f", phase_step)) begin
      for (int lane = 0; lane < 4; lane++)
        delay_target[lane] = $floor(delay_target[lane]) + phase_step + 0.25 * lane -
                             $floor(phase_step + 0.25 * lane);
    end
    if (scenario == "loss") begin
      delay_target[0] = random_real(24.0, 26.0);
      for (int lane = 1; lane < 4; lane++)
        delay_target[lane] = random_real(delay_target[0] + 0.5, 31.0);
    end
    if (scenario == "latency") begin
      for (int lane = 0; lane < 4; lane++)
        wander_size[lane] = random_real(0.0, 1.0);
    end
    if (scenario == "search") begin
      broken_kind[0] = 1;
      broken_kind[1] = 2;
    end
    if ($test$plusargs("odd"))
      odd_halves[(scenario == "search") ? 0 : random_int(0, 3)] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (odd_halves[lane] && (delay_target[lane] > 23.0))
        delay_target[lane] = delay_target[lane] - 8.0;
      delay_now[lane] = delay_target[lane];
      $display("lane %0d delay %0.3f wander %0.3f odd %0d", lane, delay_target[lane],
               wander_size[lane], odd_halves[lane]);
    end

    fork
      board_reset();
      lane_source(0);
      lane_source(1);
      lane_source(2);
      lane_source(3);
    join_none

    wait (rst_n === 1'b1);
    case (scenario)
      "latency":      scenario_latency();
      "window_lower": scenario_window(1'b0);
      "window_upper": scenario_window(1'b1);
      "late":         scenario_late();
      "loss":         scenario_loss();
      "search":       scenario_search();
      "retrain":      scenario_retrain();
      default:        fail({"unknown scenario ", scenario});
    endcase

    spread = (lock_frame_spread != 0);
    $display("scenario %s seed %0d: %0d samples checked, %0d locks, lock phase spread %0d, %0d errors",
             scenario, seed, samples_checked, locks, spread, errors);
    if (samples_checked == 0)
      fail("no locked samples checked");
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
