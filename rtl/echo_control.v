// ----------------------------------------------------------------------------
// echo_control.v : sample slot timing, datapath reset and settings
// ----------------------------------------------------------------------------

module echo_control (
  input  wire        clk,
  input  wire        rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire        sample_valid,
  input  wire        dp_reset,
  input  wire        run,
  input  wire [11:0] range_delay,
  input  wire [4:0]  output_shift,
  input  wire [31:0] doppler_step,
  output reg         datapath_reset,
  output reg         boundary,
  output reg         read_strobe,
  output reg         ring_strobe,
  output reg         bank_start,
  output reg         engine_start,
  output reg         sample_run,
  output reg  [11:0] sample_delay,
  output reg  [31:0] sample_step,
  output reg         output_run,
  output reg  [4:0]  sum_shift
);

  reg [2:0] slot_phase;
  reg       slot_aligned;
  reg       run_delayed;
  reg [4:0] shift_sample;
  reg [4:0] shift_delayed;

  // ==========================================================================
  // Datapath reset
  // ==========================================================================
  // The chip reset sets this flop at once, so every synchronous reset of the
  // datapath also acts on the first edge after the chip reset ends.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      datapath_reset <= 1'b1;
    else
      datapath_reset <= dp_reset;
  end

  // ==========================================================================
  // Slot timing
  // ==========================================================================
  // The slot follows sample_valid and free-runs between samples. It is not
  // covered by the datapath reset, so tx_frame keeps its phase through one.
  // No strobe leaves before the first sample_valid after the chip reset, so
  // the first slot is never a short one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_aligned <= 1'b0;
    else if (sample_valid)
      slot_aligned <= 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase   <= 3'd0;
      boundary     <= 1'b0;
      read_strobe  <= 1'b0;
      ring_strobe  <= 1'b0;
      bank_start   <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      slot_phase   <= sample_valid ? 3'd1 : slot_phase + 3'd1;
      boundary     <= slot_aligned & (slot_phase == 3'd7);
      read_strobe  <= slot_aligned & (slot_phase == 3'd0);
      ring_strobe  <= slot_aligned & (slot_phase == 3'd2);
      bank_start   <= slot_aligned & (slot_phase == 3'd3);
      engine_start <= slot_aligned & (slot_phase == 3'd5);
    end
  end

  // ==========================================================================
  // Settings of one output sample
  // ==========================================================================
  // Taken together at the boundary, then delayed by whole slots to the stage
  // that uses them.
`ifdef COCOON_LOW_POWER
  wire settings_clk;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (boundary | datapath_reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (datapath_reset) begin
      sample_run           <= 1'b0;
      sample_delay         <= 12'd4;
      sample_step          <= 32'd0;
      shift_sample         <= 5'd0;
      run_delayed          <= 1'b0;
      shift_delayed        <= 5'd0;
      output_run           <= 1'b0;
      sum_shift            <= 5'd0;
    end else begin
      sample_run           <= run;
      sample_delay         <= (range_delay < 12'd4) ? 12'd4 : range_delay;
      sample_step          <= doppler_step;
      shift_sample         <= output_shift;
      run_delayed          <= sample_run;
      shift_delayed        <= shift_sample;
      output_run           <= run_delayed;
      sum_shift            <= shift_delayed;
    end
  end
`else
  always @(posedge clk) begin
    if (datapath_reset) begin
      sample_run           <= 1'b0;
      sample_delay         <= 12'd4;
      sample_step          <= 32'd0;
      shift_sample         <= 5'd0;
      run_delayed          <= 1'b0;
      shift_delayed        <= 5'd0;
      output_run           <= 1'b0;
      sum_shift            <= 5'd0;
    end else if (boundary) begin
      sample_run           <= run;
      sample_delay         <= (range_delay < 12'd4) ? 12'd4 : range_delay;
      sample_step          <= doppler_step;
      shift_sample         <= output_shift;
      run_delayed          <= sample_run;
      shift_delayed        <= shift_sample;
      output_run           <= run_delayed;
      sum_shift            <= shift_delayed;
    end
  end
`endif

endmodule
