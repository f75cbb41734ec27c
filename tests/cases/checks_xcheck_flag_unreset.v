// ----------------------------------------------------------------------------
// checks_xcheck_flag_unreset.v : range flag never reset or cleared
// ----------------------------------------------------------------------------

module profile_seq (
  input  wire        clk,
  input  wire        rst_n,
`ifdef COCOON_LOW_POWER
  input  wire        scan_en,
`endif
  input  wire        trigger,
  input  wire        boundary,
  input  wire [5:0]  profile_first,
  input  wire [5:0]  profile_last,
  input  wire        range_write,
  input  wire        datapath_reset,
  input  wire        profile_write,
  input  wire [5:0]  profile_value,
  output reg  [5:0]  profile,
  output reg  [15:0] trigger_count
);

  wire       trigger_sync;
  reg        trigger_last;
  wire       trigger_rise = trigger_sync & ~trigger_last;
  reg        step_pending;
  reg        written;
  reg  [5:0] written_value;
  reg        range_written;
  wire       profile_applied = boundary & (written | step_pending);
  wire [5:0] next_profile = (range_written || (profile == profile_last)) ? profile_first : profile + 6'd1;

  synchronizer u_sync_trigger (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (trigger),
    .sync_out (trigger_sync)
  );

  // ==========================================================================
  // Trigger edges
  // ==========================================================================
`ifdef COCOON_LOW_POWER
  wire count_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trigger_last <= 1'b0;
    else
      trigger_last <= trigger_sync;
  end

  // The reset also opens the gate, because a two-state simulation that
  // starts with rst_n low sees no falling edge to reset the count.
  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (!rst_n || trigger_rise),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      trigger_count <= 16'd0;
    else
      trigger_count <= trigger_count + 16'd1;
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_last  <= 1'b0;
      trigger_count <= 16'd0;
    end else begin
      trigger_last  <= trigger_sync;
      trigger_count <= trigger_count + {15'd0, trigger_rise};
    end
  end
`endif

  // ==========================================================================
  // Range write
  // ==========================================================================
  // The first step after a PROFILE_RANGE write gives FIRST. The datapath
  // reset holds the flag clear, and a write in the boundary cycle itself
  // counts for the next interval, as the other requests do.
  always @(posedge clk) begin
    if (range_write)
      range_written <= 1'b1;
  end

  // ==========================================================================
  // Profile at the boundary
  // ==========================================================================
  // A request in the boundary cycle itself counts for the next interval.
`ifdef COCOON_LOW_POWER
  wire profile_step = profile_applied;
  wire profile_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      written      <= 1'b0;
    end else if (boundary) begin
      step_pending <= trigger_rise;
      written      <= profile_write;
    end else begin
      step_pending <= step_pending | trigger_rise;
      written      <= written | profile_write;
    end
  end

  clock_gate u_gate_profile (
    .clk         (clk),
    .enable      (!rst_n || profile_step || profile_write),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always @(posedge profile_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile       <= 6'd0;
      written_value <= 6'd0;
    end else begin
      if (profile_step)
        profile <= written ? written_value : next_profile;
      if (profile_write)
        written_value <= profile_value;
    end
  end
`else
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile       <= 6'd0;
      step_pending  <= 1'b0;
      written       <= 1'b0;
      written_value <= 6'd0;
    end else begin
      if (boundary) begin
        if (written)
          profile <= written_value;
        else if (step_pending)
          profile <= next_profile;
        step_pending <= trigger_rise;
        written      <= profile_write;
      end else begin
        step_pending <= step_pending | trigger_rise;
        written      <= written | profile_write;
      end
      if (profile_write)
        written_value <= profile_value;
    end
  end
`endif

endmodule
