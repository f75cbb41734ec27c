// ----------------------------------------------------------------------------
// control_tb.sv : unit testbench for ring_if and reg_file
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module control_tb;

  localparam        NUM_ENGINES    = 5;
  localparam [7:0]  RELEASE_RESET  = 8'd40;
  localparam real   CORE_PERIOD    = 11.428;

  // ============================================================================
  // Clocks and reset
  // ============================================================================

  reg         core_clk  = 1'b0;
  reg         ring_clk  = 1'b0;
  reg         rst_n     = 1'b0;
  real        ring_period;
  real        ring_offset;
  integer     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_period = 40.0 + ($urandom % 600) / 1000.0;
    ring_offset = ($urandom % 40000) / 1000.0;
    $display("seed %0d ring period %0.3f ns offset %0.3f ns", seed, ring_period, ring_offset);
    #(ring_offset + 0.001);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // ============================================================================
  // Design under test
  // ============================================================================

  reg         ring_in   = 1'b0;
  reg         ring_load = 1'b0;
  wire        ring_out;
  wire        request_toggle;
  wire [47:0] request_frame;
  wire        ack_toggle;
  wire [47:0] response;

  wire [7:0]  release_offset;
  wire [3:0]  retrain_start;
  reg  [3:0]  retrain_busy       = 4'd0;
  reg  [3:0]  lane_aligned       = 4'd0;
  reg         link_locked        = 1'b0;
  reg  [3:0]  late_marker_event  = 4'd0;
  reg         loss_of_lock_event = 1'b0;
  reg  [3:0]  buffer_error_event = 4'd0;
  reg  [31:0] marker_positions   = 32'd0;
  reg  [7:0]  frame_count        = 8'd0;

  wire        run;
  wire        dp_reset;
  wire [11:0] range_delay;
  wire [4:0]  output_shift;
  wire [31:0] doppler_step;
  wire [5:0]  profile_first;
  wire [5:0]  profile_last;
  wire        profile_write;
  wire [5:0]  profile_value;
  reg  [5:0]  profile_current    = 6'd0;
  reg  [15:0] trigger_count      = 16'd0;

  wire        coef_req;
  wire        coef_write;
  wire [11:0] coef_addr;
  wire [31:0] coef_wdata;
  reg         coef_done          = 1'b0;
  reg  [31:0] coef_rdata         = 32'd0;
  wire        cap_req;
  wire        cap_write;
  wire [11:0] cap_addr;
  wire [31:0] cap_wdata;
  reg         cap_done           = 1'b0;
  reg  [31:0] cap_rdata          = 32'd0;

  wire        ring_rst_n;
  wire        core_rst_n;

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_load      (ring_load),
    .ring_out       (ring_out),
    .request_toggle (request_toggle),
    .request_frame  (request_frame),
    .ack_toggle     (ack_toggle),
    .response       (response)
  );

  reg_file #(
    .NUM_ENGINES            (NUM_ENGINES),
    .RELEASE_OFFSET_DEFAULT (RELEASE_RESET)
  ) u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request_toggle     (request_toggle),
    .request_frame      (request_frame),
    .ack_toggle         (ack_toggle),
    .response           (response),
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
    .run                (run),
    .dp_reset           (dp_reset),
    .range_delay        (range_delay),
    .output_shift       (output_shift),
    .doppler_step       (doppler_step),
    .profile_first      (profile_first),
    .profile_last       (profile_last),
    .profile_write      (profile_write),
    .profile_value      (profile_value),
    .profile_current    (profile_current),
    .trigger_count      (trigger_count),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .cap_req            (cap_req),
    .cap_write          (cap_write),
    .cap_addr           (cap_addr),
    .cap_wdata          (cap_wdata),
    .cap_done           (cap_done),
    .cap_rdata          (cap_rdata)
  );

  // ============================================================================
  // Memory and link stand-ins
  // ============================================================================

  reg  [31:0] coef_memory    [0:4095];
  reg  [31:0] capture_memory [0:4095];
  integer     memory_latency_max = 20;
  integer     memory_seed        = 1;
  integer     latency_queue      [$];
  integer     retrain_hold       = 40;
  integer     errors             = 0;
  integer     retrain_pulses     = 0;
  integer     profile_pulses     = 0;
  integer     coef_accesses      = 0;
  integer     capture_accesses   = 0;
  reg         memory_busy        = 1'b0;

  initial begin
    for (int i = 0; i < 4096; i++) begin
      coef_memory[i]    = 32'd0;
      capture_memory[i] = 32'd0;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Accesses complete after a random latency, with data held after done.
  always @(posedge core_clk) begin
    if (coef_req || cap_req) begin
      if (memory_busy)
        fail("memory request while one is open");
      if (coef_req && cap_req)
        fail("coefficient and capture requests together");
      if (coef_req && (run || dp_reset))
        fail("coefficient request while refused");
      if (cap_req && (dp_reset || (run && cap_write)))
        fail("capture request while refused");
      fork
        serve_memory(coef_req, coef_req ? coef_write : cap_write, coef_req ? coef_addr : cap_addr,
                     coef_req ? coef_wdata : cap_wdata);
      join_none
    end
  end

  task automatic serve_memory(input bit coef, input bit write, input [11:0] address, input [31:0] data);
    int latency = (latency_queue.size() > 0) ? latency_queue.pop_front() : 1 + ({$random(memory_seed)} % memory_latency_max);
    memory_busy = 1'b1;
    repeat (latency) @(posedge core_clk);
    #1;
    if (coef) begin
      coef_accesses++;
      if (write)
        coef_memory[address] = data;
      coef_rdata = write ? $urandom : coef_memory[address];
      coef_done  = 1'b1;
    end else begin
      capture_accesses++;
      if (write)
        capture_memory[address] = data;
      cap_rdata = write ? $urandom : capture_memory[address];
      cap_done  = 1'b1;
    end
    @(posedge core_clk);
    #1;
    coef_done   = 1'b0;
    cap_done    = 1'b0;
    memory_busy = 1'b0;
  endtask

  integer retrain_left [0:3] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (retrain_start[lane]) begin
        retrain_pulses++;
        retrain_left[lane] = retrain_hold;
      end else if (retrain_left[lane] > 0) begin
        retrain_left[lane] = retrain_left[lane] - 1;
      end
      retrain_busy[lane] <= (retrain_left[lane] > 0);
    end
    if (profile_write) begin
      profile_pulses++;
      fork
        apply_profile(profile_value);
      join_none
    end
  end

  task automatic apply_profile(input [5:0] value);
    repeat (10) @(posedge core_clk);
    #1;
    profile_current = value;
  endtask

  // retrain and profile strobes are single-cycle
  reg [3:0] retrain_start_last = 4'd0;
  reg       profile_write_last = 1'b0;

  always @(posedge core_clk) begin
    if (|(retrain_start & retrain_start_last))
      fail("retrain_start longer than one cycle");
    if (profile_write && profile_write_last)
      fail("profile_write longer than one cycle");
    retrain_start_last <= retrain_start;
    profile_write_last <= profile_write;
  end

  // ============================================================================
  // Register model
  // ============================================================================

  reg         model_run;
  reg         model_dp_reset;
  reg  [3:0]  model_late_marker;
  reg         model_loss_of_lock;
  reg  [3:0]  model_buffer_error;
  reg  [7:0]  model_release_offset;
  reg  [11:0] model_range_delay;
  reg  [4:0]  model_output_shift;
  reg  [31:0] model_doppler_step;
  reg  [5:0]  model_profile_first;
  reg  [5:0]  model_profile_last;
  reg  [31:0] model_coef     [0:4095];
  reg  [31:0] model_capture  [0:4095];

  task automatic model_reset;
    model_run            = 1'b0;
    model_dp_reset       = 1'b0;
    model_late_marker    = 4'd0;
    model_loss_of_lock   = 1'b0;
    model_buffer_error   = 4'd0;
    model_release_offset = RELEASE_RESET;
    model_range_delay    = 12'd4;
    model_output_shift   = 5'd0;
    model_doppler_step   = 32'd0;
    model_profile_first  = 6'd0;
    model_profile_last   = 6'd0;
  endtask

  initial begin
    for (int i = 0; i < 4096; i++) begin
      model_coef[i]    = 32'd0;
      model_capture[i] = 32'd0;
    end
    model_reset();
  end

  // Expected response of one frame, with the model updated for a write.
  function automatic [47:0] model_access(input bit write, input [14:0] address, input [31:0] data);
    bit        refused  = 1'b0;
    bit        bad      = 1'b0;
    bit [31:0] read     = 32'd0;
    bit        coef     = (address[14:12] == 3'b001) && (address[11:9] < NUM_ENGINES);
    bit        capture  = (address[14:12] == 3'b010);

    if (coef || capture) begin
      refused = model_dp_reset || (model_run && (coef || write));
      if (!refused && coef && write)
        model_coef[address[11:0]] = data;
      if (!refused && capture && write)
        model_capture[address[11:0]] = data;
      if (!refused && !write)
        read = coef ? model_coef[address[11:0]] : model_capture[address[11:0]];
    end else begin
      case (address)
        15'h0000: read = {16'hC0C0, 8'(NUM_ENGINES), 8'h01};
        15'h0001: begin
          read = {30'd0, model_dp_reset, model_run};
          if (write) begin
            model_run      = data[0];
            model_dp_reset = data[1];
          end
        end
        15'h0002: begin
          read = {12'd0, model_buffer_error, 3'd0, model_loss_of_lock, model_late_marker,
                  3'd0, link_locked, lane_aligned};
          if (write) begin
            model_late_marker  = model_late_marker & ~data[11:8];
            model_loss_of_lock = model_loss_of_lock & ~data[12];
            model_buffer_error = model_buffer_error & ~data[19:16];
          end
        end
        15'h0003: read = {28'd0, retrain_busy};
        15'h0004: begin
          read = {24'd0, model_release_offset};
          if (write)
            model_release_offset = data[7:0];
        end
        15'h0005: read = marker_positions;
        15'h0006: read = {24'd0, frame_count};
        15'h0008: begin
          read = {20'd0, model_range_delay};
          if (write)
            model_range_delay = data[11:0];
        end
        15'h0009: begin
          read = {27'd0, model_output_shift};
          if (write)
            model_output_shift = data[4:0];
        end
        15'h000A: begin
          read = model_doppler_step;
          if (write)
            model_doppler_step = data;
        end
        15'h000B: begin
          read = {18'd0, model_profile_last, 2'd0, model_profile_first};
          if (write) begin
            model_profile_first = data[5:0];
            model_profile_last  = data[13:8];
          end
        end
        15'h000C: read = {26'd0, profile_current};
        15'h000D: read = {16'd0, trigger_count};
        default:  bad = 1'b1;
      endcase
    end

    if (write || refused || bad)
      read = 32'd0;
    return {1'b1, refused, bad, write, address[11:0], read};
  endfunction

  // ============================================================================
  // Ring host
  // ============================================================================

  reg  [47:0] expected_queue [$];
  reg  [47:0] frame_queue    [$];
  integer     frames_checked      = 0;
  integer     unchecked_responses = 0;
  integer     gap_max        = 0;

  // Shifts one frame in after an optional idle gap, reading the response of
  // the previous frame from the 48 edges that follow its load.
  task automatic ring_frame(input bit write, input [14:0] address, input [31:0] data);
    reg [47:0] frame;
    reg [47:0] previous;
    int        gap;

    frame = {write, address, data};
    gap   = (gap_max > 0) ? ($urandom % (gap_max + 1)) : 0;
    for (int edge_index = 0; edge_index < 48 + gap; edge_index++) begin
      @(negedge ring_clk);
      ring_load = 1'b0;
      if (edge_index < 48)
        previous[47 - edge_index] = ring_out;
      ring_in = (edge_index >= gap) ? frame[47 - (edge_index - gap)] : 1'($urandom);
    end
    @(negedge ring_clk);
    ring_load = 1'b1;
    ring_in   = 1'($urandom);
    fork
      drop_load();
    join_none
    check_response(previous);
    expected_queue.push_back(model_access(write, address, data));
    frame_queue.push_back(frame);
  endtask

  task automatic drop_load;
    @(posedge ring_clk);
    #1;
    ring_load = 1'b0;
  endtask

  // Changes the live status inputs after the access of the frame just loaded,
  // while the next frame is shifted in.
  task automatic raise_events(input [3:0] late, input loss, input [3:0] buffer, input bit hold);
    repeat (20) @(posedge core_clk);
    #1;
    late_marker_event  = late;
    loss_of_lock_event = loss;
    buffer_error_event = buffer;
    model_late_marker  = model_late_marker | late;
    model_loss_of_lock = model_loss_of_lock | loss;
    model_buffer_error = model_buffer_error | buffer;
    if (!hold) begin
      @(posedge core_clk);
      #1;
      late_marker_event  = 4'd0;
      loss_of_lock_event = 1'b0;
      buffer_error_event = 4'd0;
    end
  endtask

  // Pulses a late-marker event in exactly the cycle of a clearing write.
  task automatic event_at_clear(input [3:0] late);
    wait (u_reg_file.status_clear);
    #1;
    late_marker_event = late;
    model_late_marker = model_late_marker | late;
    @(posedge core_clk);
    #1;
    late_marker_event = 4'd0;
  endtask

  task automatic check_response(input [47:0] previous);
    reg [47:0] expected;
    reg [47:0] frame;
    frame = (frame_queue.size() > 0) ? frame_queue.pop_front() : 48'd0;
    if (expected_queue.size() == 0) begin
      fail("response with nothing expected");
    end else begin
      expected = expected_queue.pop_front();
      if (unchecked_responses > 0)
        unchecked_responses--;
      else if (previous !== expected)
        fail($sformatf("frame %012h response %012h, expected %012h", frame, previous, expected));
      else
        frames_checked++;
    end
  endtask

  task automatic ring_idle(input int edges);
    repeat (edges) begin
      @(negedge ring_clk);
      ring_load = 1'b0;
      ring_in   = 1'($urandom);
    end
  endtask

  // The ring holds the reset state, then idle bits, before the first load, so
  // the first read after a reset is not checked. The second is all zeros.
  task automatic apply_reset;
    @(negedge ring_clk);
    ring_load = 1'b0;
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    #($urandom % 11);
    rst_n = 1'b1;
    model_reset();
    expected_queue.delete();
    frame_queue.delete();
    frame_queue.push_back(48'd0);
    frame_queue.push_back(48'd0);
    expected_queue.push_back(48'd0);
    expected_queue.push_back(48'd0);
    unchecked_responses = 1;
    ring_idle(3);
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  localparam [14:0] REGISTER_ADDRESSES [0:12] = '{15'h0000, 15'h0001, 15'h0002, 15'h0003, 15'h0004,
                                                  15'h0005, 15'h0006, 15'h0008, 15'h0009, 15'h000A,
                                                  15'h000B, 15'h000C, 15'h000D};

  localparam [14:0] BAD_ADDRESSES [0:9] = '{15'h0007, 15'h000E, 15'h000F, 15'h0010, 15'h0FFF,
                                            15'h1A00, 15'h1FFF, 15'h3000, 15'h4000, 15'h7FFF};

  task automatic test_reset_values;
    $display("test: reset values and first frame after reset");
    lane_aligned     = 4'b1010;
    link_locked      = 1'b1;
    marker_positions = 32'h1122_3344;
    frame_count      = 8'h5A;
    trigger_count    = 16'hBEEF;
    foreach (REGISTER_ADDRESSES[i])
      ring_frame(1'b0, REGISTER_ADDRESSES[i], 32'hFFFF_FFFF);
    if (release_offset !== RELEASE_RESET || range_delay !== 12'd4 || run !== 1'b0 || dp_reset !== 1'b0)
      fail("reset outputs");
  endtask

  task automatic test_read_write;
    $display("test: write and read back");
    ring_frame(1'b1, 15'h0004, 32'hFFFF_FF37);
    ring_frame(1'b1, 15'h0008, 32'hFFFF_F123);
    ring_frame(1'b1, 15'h0009, 32'hFFFF_FFFF);
    ring_frame(1'b1, 15'h000A, 32'hDEAD_BEEF);
    ring_frame(1'b1, 15'h000B, 32'hFFFF_2A15);
    ring_frame(1'b1, 15'h0000, 32'h1234_5678);
    ring_frame(1'b1, 15'h0005, 32'h1234_5678);
    ring_frame(1'b1, 15'h0006, 32'h1234_5678);
    ring_frame(1'b1, 15'h000D, 32'h1234_5678);
    foreach (REGISTER_ADDRESSES[i])
      ring_frame(1'b0, REGISTER_ADDRESSES[i], 32'd0);
    if (release_offset !== 8'h37 || range_delay !== 12'h123 || output_shift !== 5'h1F ||
        doppler_step !== 32'hDEAD_BEEF || profile_first !== 6'h15 || profile_last !== 6'h2A)
      fail("configuration outputs after writes");

    // values below 4 act as 4 but read back as written
    ring_frame(1'b1, 15'h0008, 32'd2);
    ring_frame(1'b0, 15'h0008, 32'd0);
    if (range_delay !== 12'd4)
      fail("range delay below 4 not raised to 4");
    ring_frame(1'b1, 15'h0008, 32'd5);
    ring_frame(1'b0, 15'h0008, 32'd0);
    if (range_delay !== 12'd5)
      fail("range delay 5");
  endtask

  task automatic test_bad_addresses;
    $display("test: bad addresses");
    foreach (BAD_ADDRESSES[i]) begin
      ring_frame(1'b0, BAD_ADDRESSES[i], 32'd0);
      ring_frame(1'b1, BAD_ADDRESSES[i], 32'hFFFF_FFFF);
    end
  endtask

  task automatic test_sticky_status;
    $display("test: sticky status and write one to clear");
    fork
      raise_events(4'b0110, 1'b1, 4'b1001, 1'b0);
    join_none
    ring_frame(1'b0, 15'h0000, 32'd0);
    ring_frame(1'b0, 15'h0002, 32'd0);
    ring_frame(1'b1, 15'h0002, 32'h0001_0200);
    ring_frame(1'b0, 15'h0002, 32'd0);
    ring_frame(1'b1, 15'h0002, 32'h0008_1400);
    ring_frame(1'b0, 15'h0002, 32'd0);

    // an event held through a clearing write stays set
    fork
      raise_events(4'b0001, 1'b0, 4'b0000, 1'b1);
    join_none
    ring_frame(1'b0, 15'h0000, 32'd0);
    ring_frame(1'b1, 15'h0002, 32'h000F_1F1F);
    model_late_marker = model_late_marker | 4'b0001;
    fork
      raise_events(4'b0000, 1'b0, 4'b0000, 1'b1);
    join_none
    ring_frame(1'b0, 15'h0002, 32'd0);
    ring_frame(1'b1, 15'h0002, 32'h0000_0100);
    ring_frame(1'b0, 15'h0002, 32'd0);

    // an event in the cycle of the clearing write wins
    fork
      event_at_clear(4'b0100);
    join_none
    ring_frame(1'b1, 15'h0002, 32'h0000_0400);
    ring_frame(1'b0, 15'h0002, 32'd0);
    ring_frame(1'b1, 15'h0002, 32'h0000_0400);
    ring_frame(1'b0, 15'h0002, 32'd0);
  endtask

  task automatic test_commands;
    int pulses_before;
    $display("test: retrain and profile commands");
    pulses_before = retrain_pulses;
    retrain_hold  = 400;
    ring_frame(1'b1, 15'h0003, 32'hFFFF_FFF5);
    ring_frame(1'b0, 15'h0003, 32'd0);
    ring_frame(1'b1, 15'h0003, 32'h0000_0001);
    ring_frame(1'b0, 15'h0003, 32'd0);
    repeat (3)
      ring_frame(1'b0, 15'h0000, 32'd0);
    ring_frame(1'b0, 15'h0003, 32'd0);
    if (retrain_pulses - pulses_before != 2)
      fail($sformatf("%0d retrain pulses, expected 2", retrain_pulses - pulses_before));
    retrain_hold = 40;

    pulses_before = profile_pulses;
    ring_frame(1'b1, 15'h000C, 32'hFFFF_FF2B);
    ring_frame(1'b0, 15'h000C, 32'd0);
    ring_frame(1'b1, 15'h000C, 32'h0000_0007);
    ring_frame(1'b0, 15'h000C, 32'd0);
    if (profile_pulses - pulses_before != 2)
      fail($sformatf("%0d profile pulses, expected 2", profile_pulses - pulses_before));
    if (profile_current !== 6'd7)
      fail("profile value");
  endtask

  task automatic test_memories;
    $display("test: memory access and refusal");
    ring_frame(1'b1, 15'h0001, 32'd0);
    ring_frame(1'b1, 15'h1000, 32'hA5A5_0001);
    ring_frame(1'b1, 15'h19FF, 32'hA5A5_0002);
    ring_frame(1'b1, 15'h2000, 32'h5A5A_0003);
    ring_frame(1'b1, 15'h2FFF, 32'h5A5A_0004);
    ring_frame(1'b0, 15'h1000, 32'd0);
    ring_frame(1'b0, 15'h19FF, 32'd0);
    ring_frame(1'b0, 15'h2000, 32'd0);
    ring_frame(1'b0, 15'h2FFF, 32'd0);

    // RUN: coefficient access and capture writes refused, capture reads served
    ring_frame(1'b1, 15'h0001, 32'd1);
    ring_frame(1'b1, 15'h1000, 32'hFFFF_FFFF);
    ring_frame(1'b0, 15'h1000, 32'd0);
    ring_frame(1'b1, 15'h2000, 32'hFFFF_FFFF);
    ring_frame(1'b0, 15'h2000, 32'd0);
    ring_frame(1'b0, 15'h2FFF, 32'd0);

    // DP_RESET: every memory access refused
    ring_frame(1'b1, 15'h0001, 32'd2);
    ring_frame(1'b1, 15'h1000, 32'hFFFF_FFFF);
    ring_frame(1'b0, 15'h1000, 32'd0);
    ring_frame(1'b1, 15'h2000, 32'hFFFF_FFFF);
    ring_frame(1'b0, 15'h2000, 32'd0);
    ring_frame(1'b1, 15'h0001, 32'd3);
    ring_frame(1'b0, 15'h2000, 32'd0);
    ring_frame(1'b1, 15'h0001, 32'd0);
    ring_frame(1'b0, 15'h1000, 32'd0);
    ring_frame(1'b0, 15'h2000, 32'd0);
    if (coef_memory[12'h000] !== 32'hA5A5_0001 || capture_memory[12'h000] !== 32'h5A5A_0003)
      fail("memory changed by a refused access");
  endtask

  task automatic test_random(input int count);
    reg        write;
    reg [14:0] address;
    reg [31:0] data;
    int        pick;
    $display("test: %0d random frames", count);
    repeat (count) begin
      pick  = $urandom % 100;
      write = 1'($urandom);
      data  = $urandom;
      if (pick < 30)
        address = {3'b001, 3'($urandom % NUM_ENGINES), 9'($urandom)};
      else if (pick < 55)
        address = {3'b010, 12'($urandom)};
      else if (pick < 62)
        address = 15'h0001;
      else if (pick < 90)
        address = REGISTER_ADDRESSES[$urandom % 13];
      else
        address = 15'($urandom);

      // keep the stand-ins quiet: no retrain or status clear from random data
      if (write && (address == 15'h0003 || address == 15'h0002))
        write = 1'b0;
      if (address == 15'h0001)
        data = {30'd0, ($urandom % 4 == 0), ($urandom % 3 == 0)};
      ring_frame(write, address, data);
    end
  endtask

  // A memory slower than the frame spacing leaves its frame unacknowledged,
  // and the frame after it is served once the slow access completes.
  task automatic test_late_access;
    $display("test: access still open at the next load");
    ring_frame(1'b1, 15'h0001, 32'd0);
    latency_queue.push_back(250);
    latency_queue.push_back(5);
    ring_frame(1'b1, 15'h1008, 32'h0BAD_0BAD);
    void'(expected_queue.pop_back());
    expected_queue.push_back(48'd0);
    ring_frame(1'b0, 15'h1008, 32'd0);
    ring_frame(1'b0, 15'h0000, 32'd0);
    ring_frame(1'b0, 15'h0000, 32'd0);
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    #(1000 * CORE_PERIOD * 400);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", memory_seed))
      memory_seed = 1;
    void'($urandom(memory_seed + 1000));
    apply_reset();
    test_reset_values();
    test_read_write();
    test_bad_addresses();
    test_sticky_status();
    test_commands();
    test_memories();
    test_random(300);

    $display("test: reset in mid-traffic");
    ring_idle(1 + $urandom % 30);
    apply_reset();
    test_reset_values();
    gap_max = 30;
    test_random(200);
    gap_max = 0;
    test_late_access();

    ring_frame(1'b0, 15'h0000, 32'd0);
    $display("frames checked %0d, coefficient accesses %0d, capture accesses %0d",
             frames_checked, coef_accesses, capture_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
