// ----------------------------------------------------------------------------
// coef_bank.v : coefficient bank of one engine
// ----------------------------------------------------------------------------

module coef_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset,
`ifdef COCOON_LOW_POWER
  input  wire        dp_reset,
  input  wire        scan_en,
`endif
  input  wire        start,
  input  wire [5:0]  profile,
  input  wire        run,
  input  wire        access_request,
  input  wire        access_write,
  input  wire [8:0]  access_address,
  input  wire [31:0] access_data,
  output reg         access_done,
`ifdef COCOON_LOW_POWER
  output wire [27:0] engine_coefficient,
`endif
  output reg  [31:0] coefficient
);

  reg  [5:0]  profile_local;
  reg         run_local;
  reg  [2:0]  bin_count;
  reg         reading;
  wire [2:0]  bin  = start ? 3'd0 : bin_count;
  wire        busy = (start ? run_local : reading) & ~reset;

  reg         pending;

  reg         memory_select;
  reg         memory_write;
  reg  [8:0]  memory_address;
  wire [31:0] read_data;

  reg         access_issued;
  reg         access_wait;

`ifdef COCOON_LOW_POWER
  reg         copy_valid;
  reg  [5:0]  copy_tag;
  reg         reusing;
  reg         memory_refill;
  reg         memory_reuse;
  reg         read_ready;
  reg         refill_ready;
  reg         reuse_ready;
  reg  [2:0]  row_ready;
  reg         refill_last;
  reg  [5:0]  refill_profile;
  reg         reuse_coefficient;
  reg  [2:0]  row_coefficient;
  reg         refill_open;
  wire        refill_other = memory_refill & (memory_address[8:3] != profile_local);
  wire        copy_hit     = copy_valid & (copy_tag == profile_local) & ~refill_other;
  wire        reuse        = start ? copy_hit : reusing;
  wire        refill_cut   = refill_open & ~(refill_ready & (row_ready == row_coefficient + 3'd1));
  wire        coefficient_clk;
  wire [27:0] copy_data;
`endif

  // ==========================================================================
  // Profile and run, local copies
  // ==========================================================================
  // Every bank takes the profile through the same two registers, so all
  // engines change profile on the same output sample.
  always @(posedge clk) begin
    if (reset) begin
      profile_local <= 6'd0;
      run_local     <= 1'b0;
      bin_count     <= 3'd0;
      reading       <= 1'b0;
    end else begin
      profile_local <= profile;
      run_local     <= run;
      bin_count     <= bin + 3'd1;
      if (start)
        reading <= run_local;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  // A ring access waits for a cycle in which the engine does not read, which
  // comes at the latest one output sample after RUN = 0 is applied. The
  // register file holds the access fields until access_done, so they are
  // used here without a copy.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (access_request)
      pending <= 1'b1;
    else if (!busy)
      pending <= 1'b0;
  end

  // ==========================================================================
  // Memory address
  // ==========================================================================
  // A sample that reuses the copy leaves the macro deselected.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write  <= 1'b0;
      access_issued <= 1'b0;
    end else begin
`ifdef COCOON_LOW_POWER
      memory_select <= busy ? ~reuse : pending;
`else
      memory_select <= busy | pending;
`endif
      memory_write  <= ~busy & pending & access_write;
      access_issued <= ~busy & pending;
    end
  end

  always @(posedge clk) begin
    if (busy)
      memory_address <= {start ? profile_local : memory_address[8:3], bin};
    else if (pending)
      memory_address <= access_address;
  end

  coef_memory u_coef_memory (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (access_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The macro output leaves about 4 ns of the period, so it goes straight
  // into this register.
`ifdef COCOON_LOW_POWER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_ready <= 1'b0;
    else
      read_ready <= memory_select & ~memory_write;
  end

  clock_gate u_gate_coefficient (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always @(posedge coefficient_clk) begin
    coefficient <= read_data;
  end
`else
  always @(posedge clk) begin
    coefficient <= read_data;
  end
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_wait <= access_issued;
      access_done <= access_wait;
    end
  end

`ifdef COCOON_LOW_POWER
  // ==========================================================================
  // Copy hit and refill
  // ==========================================================================
  // The hit is decided at the sample start only. A start that meets a refill
  // of another profile still writing the rows misses, even when valid and
  // the tag match, because the rows no longer hold the tagged profile.
  // Reuse ends after the eighth read, and the extra reads of a slot longer
  // than eight cycles go to the macro. Otherwise a refill that follows could
  // open row 0 on the edge at which the engine takes it from the copy.
  // A slot shorter than eight cycles, after a write of RELEASE_OFFSET, cuts
  // a refill off before its last row. The rows then hold two profiles, so
  // the cut clears valid.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reusing           <= 1'b0;
      memory_refill     <= 1'b0;
      memory_reuse      <= 1'b0;
      refill_ready      <= 1'b0;
      reuse_ready       <= 1'b0;
      refill_last       <= 1'b0;
      reuse_coefficient <= 1'b0;
      refill_open       <= 1'b0;
    end else if (reset) begin
      reusing           <= 1'b0;
      memory_refill     <= 1'b0;
      memory_reuse      <= 1'b0;
      refill_ready      <= 1'b0;
      reuse_ready       <= 1'b0;
      refill_last       <= 1'b0;
      reuse_coefficient <= 1'b0;
      refill_open       <= 1'b0;
    end else begin
      if (start)
        reusing <= copy_hit;
      else if (bin == 3'd7)
        reusing <= 1'b0;
      memory_refill     <= busy & ~reuse;
      memory_reuse      <= busy & reuse;
      refill_ready      <= memory_refill;
      reuse_ready       <= memory_reuse;
      refill_last       <= refill_ready & (row_ready == 3'd7) & ~memory_write;
      reuse_coefficient <= reuse_ready;
      refill_open       <= refill_ready & (row_ready != 3'd7);
    end
  end

  always @(posedge clk) begin
    row_ready       <= memory_address[2:0];
    row_coefficient <= row_ready;
    if (memory_refill && (memory_address[2:0] == 3'd7))
      refill_profile <= memory_address[8:3];
  end

  // ==========================================================================
  // Valid and tag
  // ==========================================================================
  // Valid follows the ring's datapath reset request, not the merged reset,
  // because the merged reset also acts on the first edge after a chip reset
  // and would cover for a missing chip reset of valid.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // chip reset
      {copy_valid, copy_tag} <= 7'd0;
    end else begin
      if (refill_last) begin
        copy_valid <= 1'b1;
        copy_tag   <= refill_profile;
      end
      if (reset)
        copy_tag <= 6'd0;
      // datapath reset request
      if (dp_reset) {copy_valid, copy_tag} <= 7'd0;
      // bank write
      if (memory_write) copy_valid <= 1'b0;
      // refill cut short
      if (refill_cut) copy_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Copy and engine coefficient
  // ==========================================================================
  coef_copy u_coef_copy (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (refill_ready),
    .write_row  (row_ready),
    .write_data (coefficient[27:0]),
    .read_row   (row_coefficient),
    .read_data  (copy_data)
  );

  assign engine_coefficient = reuse_coefficient ? copy_data : coefficient[27:0];
`endif

endmodule
