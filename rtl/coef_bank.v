// ----------------------------------------------------------------------------
// coef_bank.v : coefficient bank of one engine
// ----------------------------------------------------------------------------

module coef_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset,
  input  wire        start,
  input  wire [5:0]  profile,
  input  wire        run,
  input  wire        access_request,
  input  wire        access_write,
  input  wire [8:0]  access_address,
  input  wire [31:0] access_data,
  output reg         access_done,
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
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write  <= 1'b0;
      access_issued <= 1'b0;
    end else begin
      memory_select <= busy | pending;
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
  always @(posedge clk) begin
    coefficient <= read_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_wait <= access_issued;
      access_done <= access_wait;
    end
  end

endmodule
