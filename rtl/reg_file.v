// ----------------------------------------------------------------------------
// reg_file.v : control registers and ring access engine
// ----------------------------------------------------------------------------

module reg_file #(
  parameter       NUM_ENGINES            = 4,
  parameter [7:0] RELEASE_OFFSET_DEFAULT = 8'd54
) (
  input  wire        clk,
  input  wire        rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif

  // ring crossing
  input  wire        request_toggle,
  input  wire [47:0] request_frame,
  output wire        ack_toggle,
  output wire [47:0] response,

  // link
  output wire [7:0]  release_offset,
  output wire [3:0]  retrain_start,
  input  wire [3:0]  retrain_busy,
  input  wire [3:0]  lane_aligned,
  input  wire        link_locked,
  input  wire [3:0]  late_marker_event,
  input  wire        loss_of_lock_event,
  input  wire [3:0]  buffer_error_event,
  input  wire [31:0] marker_positions,
  input  wire [7:0]  frame_count,

  // echo path settings
  output wire        run,
  output wire        dp_reset,
  output wire [11:0] range_delay,
  output wire [4:0]  output_shift,
  output wire [31:0] doppler_step,
  output wire [5:0]  profile_first,
  output wire [5:0]  profile_last,
  output wire        profile_write,
  output wire [5:0]  profile_value,
  input  wire [5:0]  profile_current,
  input  wire [15:0] trigger_count,

  // coefficient and capture memories
  output wire        coef_req,
  output wire        coef_write,
  output wire [11:0] coef_addr,
  output wire [31:0] coef_wdata,
  input  wire        coef_done,
  input  wire [31:0] coef_rdata,
  output wire        cap_req,
  output wire        cap_write,
  output wire [11:0] cap_addr,
  output wire [31:0] cap_wdata,
  input  wire        cap_done,
  input  wire [31:0] cap_rdata
);

  // ============================================================================
  // Addresses and states
  // ============================================================================

  localparam [14:0] ADDR_ID              = 15'h0000;
  localparam [14:0] ADDR_CONTROL         = 15'h0001;
  localparam [14:0] ADDR_STATUS          = 15'h0002;
  localparam [14:0] ADDR_LANE_CONTROL    = 15'h0003;
  localparam [14:0] ADDR_RELEASE_OFFSET  = 15'h0004;
  localparam [14:0] ADDR_MARKER_POSITION = 15'h0005;
  localparam [14:0] ADDR_FRAME_COUNT     = 15'h0006;
  localparam [14:0] ADDR_RANGE_DELAY     = 15'h0008;
  localparam [14:0] ADDR_OUTPUT_SHIFT    = 15'h0009;
  localparam [14:0] ADDR_DOPPLER_STEP    = 15'h000A;
  localparam [14:0] ADDR_PROFILE_RANGE   = 15'h000B;
  localparam [14:0] ADDR_PROFILE         = 15'h000C;
  localparam [14:0] ADDR_TRIGGER_COUNT   = 15'h000D;

  localparam [2:0]  REGION_COEF          = 3'b001;
  localparam [2:0]  REGION_CAPTURE       = 3'b010;

  localparam [7:0]  ENGINE_COUNT         = NUM_ENGINES;
  localparam [31:0] ID_VALUE             = {16'hC0C0, ENGINE_COUNT, 8'h01};

  localparam [1:0]  STATE_IDLE           = 2'd0;
  localparam [1:0]  STATE_DECODE         = 2'd1;
  localparam [1:0]  STATE_WAIT           = 2'd2;
  localparam [1:0]  STATE_ACK            = 2'd3;

  reg  [1:0]  state;

  // ============================================================================
  // Request crossing
  // ============================================================================

  wire        request_sync;
  reg         request_seen;
  wire        request_new;

  reg         frame_write;
  reg  [14:0] frame_address;
  reg  [31:0] frame_data;

  synchronizer u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign request_new = (state == STATE_IDLE) && (request_sync != request_seen);

  // The held frame is stable from its ring_load to the next one, which comes
  // at least 49 ring clocks later, so it is sampled once the toggle arrives.
`ifdef COCOON_LOW_POWER
  // Every gate with an asynchronously reset register behind it is also open
  // during reset. A two-state simulation starts with rst_n already low and
  // sees no falling edge, so the reset then acts only at a clock edge.
  wire request_clk;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (!rst_n || request_new),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 15'd0;
      frame_data    <= 32'd0;
    end else begin
      request_seen  <= request_sync;
      frame_write   <= request_frame[47];
      frame_address <= request_frame[46:32];
      frame_data    <= request_frame[31:0];
    end
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 15'd0;
      frame_data    <= 32'd0;
    end else if (request_new) begin
      request_seen  <= request_sync;
      frame_write   <= request_frame[47];
      frame_address <= request_frame[46:32];
      frame_data    <= request_frame[31:0];
    end
  end
`endif

  // ============================================================================
  // Address decode
  // ============================================================================

  wire        coef_hit;
  wire        capture_hit;
  wire        memory_hit;
  wire        memory_refused;
  reg         register_hit;
  reg  [31:0] register_data;

  reg         control_run;
  reg         control_dp_reset;
  reg  [3:0]  late_marker;
  reg         loss_of_lock;
  reg  [3:0]  buffer_error;
  reg  [7:0]  release_offset_reg;
  reg  [11:0] range_delay_reg;
  reg  [4:0]  output_shift_reg;
  reg  [31:0] doppler_step_reg;
  reg  [5:0]  profile_first_reg;
  reg  [5:0]  profile_last_reg;

  assign coef_hit       = (frame_address[14:12] == REGION_COEF) && (frame_address[11:9] < NUM_ENGINES);
  assign capture_hit    = (frame_address[14:12] == REGION_CAPTURE);
  assign memory_hit     = coef_hit || capture_hit;

  // capture reads are allowed while the echo runs
  assign memory_refused = control_dp_reset || (control_run && (coef_hit || frame_write));

  always @* begin
    register_hit  = 1'b1;
    register_data = 32'd0;
    case (frame_address)
      ADDR_ID:              register_data = ID_VALUE;
      ADDR_CONTROL:         register_data[1:0] = {control_dp_reset, control_run};
      ADDR_STATUS: begin
        register_data[3:0]   = lane_aligned;
        register_data[4]     = link_locked;
        register_data[11:8]  = late_marker;
        register_data[12]    = loss_of_lock;
        register_data[19:16] = buffer_error;
      end
      ADDR_LANE_CONTROL:    register_data[3:0] = retrain_busy;
      ADDR_RELEASE_OFFSET:  register_data[7:0] = release_offset_reg;
      ADDR_MARKER_POSITION: register_data = marker_positions;
      ADDR_FRAME_COUNT:     register_data[7:0] = frame_count;
      ADDR_RANGE_DELAY:     register_data[11:0] = range_delay_reg;
      ADDR_OUTPUT_SHIFT:    register_data[4:0] = output_shift_reg;
      ADDR_DOPPLER_STEP:    register_data = doppler_step_reg;
      ADDR_PROFILE_RANGE: begin
        register_data[5:0]  = profile_first_reg;
        register_data[13:8] = profile_last_reg;
      end
      ADDR_PROFILE:         register_data[5:0] = profile_current;
      ADDR_TRIGGER_COUNT:   register_data[15:0] = trigger_count;
      default:              register_hit = 1'b0;
    endcase
  end

  // ============================================================================
  // Access sequence
  // ============================================================================

  wire        decode_state;
  wire        register_write;
  wire        memory_start;
  wire        memory_done;
  wire [31:0] memory_data;

  reg         coef_req_reg;
  reg         cap_req_reg;
  reg         ack_flag;
  reg         response_ack;
  reg         response_refused;
  reg         response_bad;
  reg  [31:0] response_data;

  assign decode_state   = (state == STATE_DECODE);
  assign register_write = decode_state && register_hit && frame_write;
  assign memory_start   = decode_state && memory_hit && !memory_refused;
  assign memory_done    = coef_done || cap_done;
  assign memory_data    = capture_hit ? cap_rdata : coef_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:   if (request_new) state <= STATE_DECODE;
        STATE_DECODE: state <= memory_start ? STATE_WAIT : STATE_ACK;
        STATE_WAIT:   if (memory_done) state <= STATE_ACK;
        default:      state <= STATE_IDLE;
      endcase
    end
  end

  // request pulses, held address and data come from the frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req_reg <= 1'b0;
      cap_req_reg  <= 1'b0;
    end else begin
      coef_req_reg <= memory_start && coef_hit;
      cap_req_reg  <= memory_start && capture_hit;
    end
  end

  // Every response field settles at the edge that leaves DECODE or WAIT, one
  // cycle ahead of the acknowledge toggle that qualifies them in the ring domain.
`ifdef COCOON_LOW_POWER
  wire response_clk;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (!rst_n || (decode_state && !memory_start) || ((state == STATE_WAIT) && memory_done)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ack     <= 1'b0;
      response_refused <= 1'b0;
      response_bad     <= 1'b0;
      response_data    <= 32'd0;
    end else if (decode_state) begin
      response_ack     <= 1'b1;
      response_refused <= memory_hit;
      response_bad     <= !memory_hit && !register_hit;
      response_data    <= (register_hit && !frame_write) ? register_data : 32'd0;
    end else begin
      response_ack     <= 1'b1;
      response_refused <= 1'b0;
      response_bad     <= 1'b0;
      response_data    <= frame_write ? 32'd0 : memory_data;
    end
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ack     <= 1'b0;
      response_refused <= 1'b0;
      response_bad     <= 1'b0;
      response_data    <= 32'd0;
    end else if (decode_state && !memory_start) begin
      response_ack     <= 1'b1;
      response_refused <= memory_hit;
      response_bad     <= !memory_hit && !register_hit;
      response_data    <= (register_hit && !frame_write) ? register_data : 32'd0;
    end else if ((state == STATE_WAIT) && memory_done) begin
      response_ack     <= 1'b1;
      response_refused <= 1'b0;
      response_bad     <= 1'b0;
      response_data    <= frame_write ? 32'd0 : memory_data;
    end
  end
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_flag <= 1'b0;
    else if (state == STATE_ACK)
      ack_flag <= ~ack_flag;
  end

  // ============================================================================
  // Configuration registers
  // ============================================================================

`ifdef COCOON_LOW_POWER
  wire release_clk;
  wire range_clk;
  wire step_clk;
  wire profile_range_clk;
  wire control_clk;

  clock_gate u_gate_release (
    .clk         (clk),
    .enable      (!rst_n || (register_write && (frame_address == ADDR_RELEASE_OFFSET))),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  clock_gate u_gate_range (
    .clk         (clk),
    .enable      (!rst_n || (register_write && (frame_address == ADDR_RANGE_DELAY))),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (!rst_n || (register_write && (frame_address == ADDR_DOPPLER_STEP))),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_gate_profile_range (
    .clk         (clk),
    .enable      (!rst_n || (register_write && (frame_address == ADDR_PROFILE_RANGE))),
    .test_enable (scan_en),
    .gated_clk   (profile_range_clk)
  );

  // The control bits, the output shift and the profile value are too few
  // for a gate each, so they share one that every register write opens.
  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (!rst_n || register_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge release_clk or negedge rst_n) begin
    if (!rst_n)
      release_offset_reg <= RELEASE_OFFSET_DEFAULT;
    else
      release_offset_reg <= frame_data[7:0];
  end

  always @(posedge range_clk or negedge rst_n) begin
    if (!rst_n)
      range_delay_reg <= 12'd4;
    else
      range_delay_reg <= frame_data[11:0];
  end

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      doppler_step_reg <= 32'd0;
    else
      doppler_step_reg <= frame_data;
  end

  always @(posedge profile_range_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_first_reg <= 6'd0;
      profile_last_reg  <= 6'd0;
    end else begin
      profile_first_reg <= frame_data[5:0];
      profile_last_reg  <= frame_data[13:8];
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run      <= 1'b0;
      control_dp_reset <= 1'b0;
      output_shift_reg <= 5'd0;
    end else if (frame_address == ADDR_CONTROL) begin
      control_run      <= frame_data[0];
      control_dp_reset <= frame_data[1];
    end else if (frame_address == ADDR_OUTPUT_SHIFT) begin
      output_shift_reg <= frame_data[4:0];
    end
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run        <= 1'b0;
      control_dp_reset   <= 1'b0;
      release_offset_reg <= RELEASE_OFFSET_DEFAULT;
      range_delay_reg    <= 12'd4;
      output_shift_reg   <= 5'd0;
      doppler_step_reg   <= 32'd0;
      profile_first_reg  <= 6'd0;
      profile_last_reg   <= 6'd0;
    end else if (register_write) begin
      case (frame_address)
        ADDR_CONTROL: begin
          control_run      <= frame_data[0];
          control_dp_reset <= frame_data[1];
        end
        ADDR_RELEASE_OFFSET: release_offset_reg <= frame_data[7:0];
        ADDR_RANGE_DELAY:    range_delay_reg    <= frame_data[11:0];
        ADDR_OUTPUT_SHIFT:   output_shift_reg   <= frame_data[4:0];
        ADDR_DOPPLER_STEP:   doppler_step_reg   <= frame_data;
        ADDR_PROFILE_RANGE: begin
          profile_first_reg <= frame_data[5:0];
          profile_last_reg  <= frame_data[13:8];
        end
        default: ;
      endcase
    end
  end
`endif

  // ============================================================================
  // Command pulses
  // ============================================================================

  // A retrain write to a lane that is still retraining is dropped.
  reg  [3:0]  retrain_start_reg;
  reg         profile_write_reg;
  reg  [5:0]  profile_value_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retrain_start_reg <= 4'd0;
      profile_write_reg <= 1'b0;
    end else begin
      retrain_start_reg <= (register_write && (frame_address == ADDR_LANE_CONTROL)) ? (frame_data[3:0] & ~retrain_busy) : 4'd0;
      profile_write_reg <= register_write && (frame_address == ADDR_PROFILE);
    end
  end

`ifdef COCOON_LOW_POWER
  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      profile_value_reg <= 6'd0;
    else if (frame_address == ADDR_PROFILE)
      profile_value_reg <= frame_data[5:0];
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      profile_value_reg <= 6'd0;
    else if (register_write && (frame_address == ADDR_PROFILE))
      profile_value_reg <= frame_data[5:0];
  end
`endif

  // ============================================================================
  // Sticky status
  // ============================================================================

  wire        status_clear;

  assign status_clear = register_write && (frame_address == ADDR_STATUS);

  // An event in the cycle of a clearing write wins, so no event is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_marker  <= 4'd0;
      loss_of_lock <= 1'b0;
      buffer_error <= 4'd0;
    end else begin
      late_marker  <= (late_marker & ~(frame_data[11:8] & {4{status_clear}})) | late_marker_event;
      loss_of_lock <= (loss_of_lock & ~(frame_data[12] & status_clear)) | loss_of_lock_event;
      buffer_error <= (buffer_error & ~(frame_data[19:16] & {4{status_clear}})) | buffer_error_event;
    end
  end

  // ============================================================================
  // Outputs
  // ============================================================================

  assign ack_toggle      = ack_flag;
  assign response        = {response_ack, response_refused, response_bad, frame_write, frame_address[11:0], response_data};

  assign release_offset  = release_offset_reg;
  assign retrain_start   = retrain_start_reg;

  assign run             = control_run;
  assign dp_reset        = control_dp_reset;
  assign range_delay     = (range_delay_reg < 12'd4) ? 12'd4 : range_delay_reg;
  assign output_shift    = output_shift_reg;
  assign doppler_step    = doppler_step_reg;
  assign profile_first   = profile_first_reg;
  assign profile_last    = profile_last_reg;
  assign profile_write   = profile_write_reg;
  assign profile_value   = profile_value_reg;

  assign coef_req        = coef_req_reg;
  assign coef_write      = frame_write;
  assign coef_addr       = frame_address[11:0];
  assign coef_wdata      = frame_data;
  assign cap_req         = cap_req_reg;
  assign cap_write       = frame_write;
  assign cap_addr        = frame_address[11:0];
  assign cap_wdata       = frame_data;

endmodule
