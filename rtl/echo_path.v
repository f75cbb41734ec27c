// ----------------------------------------------------------------------------
// echo_path.v : echo datapath from delay line to transmit lane
// ----------------------------------------------------------------------------

module echo_path #(
  parameter NUM_ENGINES = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire [23:0] sample_data,
  input  wire        run,
  input  wire        dp_reset,
  input  wire [11:0] range_delay,
  input  wire [4:0]  output_shift,
  input  wire [31:0] doppler_step,
  input  wire [5:0]  profile_first,
  input  wire [5:0]  profile_last,
  input  wire        profile_write,
  input  wire [5:0]  profile_value,
  input  wire        trigger,
  output wire [5:0]  profile_current,
  output wire [15:0] trigger_count,
  input  wire        coef_req,
  input  wire        coef_write,
  input  wire [11:0] coef_addr,
  input  wire [31:0] coef_wdata,
  output reg         coef_done,
  output reg  [31:0] coef_rdata,
  input  wire        cap_req,
  input  wire        cap_write,
  input  wire [11:0] cap_addr,
  input  wire [31:0] cap_wdata,
  output wire        cap_done,
  output wire [31:0] cap_rdata,
  output wire [2:0]  tx_data,
  output wire        tx_frame
);

  wire        datapath_reset;
  wire        boundary;
  wire        read_strobe;
  wire        ring_strobe;
  wire        bank_start;
  wire        engine_start;
  wire        sample_run;
  wire [11:0] sample_delay;
  wire [31:0] sample_step;
  wire        output_run;
  wire [4:0]  sum_shift;

  wire [23:0] delayed_sample;
  wire        tap_shift;
  wire [23:0] tap_chain [0:NUM_ENGINES];

  wire [NUM_ENGINES-1:0]    bank_request;
  wire [NUM_ENGINES-1:0]    bank_done;
  wire [31:0]               coefficient [0:NUM_ENGINES-1];
  wire [28*NUM_ENGINES-1:0] results_i;
  wire [28*NUM_ENGINES-1:0] results_q;
  reg  [2:0]                coef_engine;
  reg  [31:0]               coef_selected;
  integer                   bank;
  wire                      coef_missing = coef_req & (coef_addr[11:9] >= NUM_ENGINES);

  wire [12:0] total_i;
  wire [12:0] total_q;
  wire [23:0] echo;

  // ==========================================================================
  // Slot timing and settings
  // ==========================================================================
  echo_control u_echo_control (
    .clk          (clk),
    .rst_n        (rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en      (scan_en),
`endif
    .sample_valid (sample_valid),
    .dp_reset     (dp_reset),
    .run          (run),
    .range_delay  (range_delay),
    .output_shift (output_shift),
    .doppler_step (doppler_step),
    .datapath_reset (datapath_reset),
    .boundary     (boundary),
    .read_strobe  (read_strobe),
    .ring_strobe  (ring_strobe),
    .bank_start   (bank_start),
    .engine_start (engine_start),
    .sample_run   (sample_run),
    .sample_delay (sample_delay),
    .sample_step  (sample_step),
    .output_run   (output_run),
    .sum_shift    (sum_shift)
  );

  profile_seq u_profile_seq (
    .clk           (clk),
    .rst_n         (rst_n),
`ifdef COCOON_LOW_POWER
    .scan_en       (scan_en),
`endif
    .trigger       (trigger),
    .boundary      (boundary),
    .profile_first (profile_first),
    .profile_last  (profile_last),
    .profile_write (profile_write),
    .profile_value (profile_value),
    .profile       (profile_current),
    .trigger_count (trigger_count)
  );

  // ==========================================================================
  // Delay line
  // ==========================================================================
  capture_line u_capture_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (datapath_reset),
`ifdef COCOON_LOW_POWER
    .scan_en        (scan_en),
`endif
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .read_strobe    (read_strobe),
    .ring_strobe    (ring_strobe),
    .delay          (sample_delay),
    .delayed_sample (delayed_sample),
    .tap_shift      (tap_shift),
    .cap_req        (cap_req),
    .cap_write      (cap_write),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .cap_done       (cap_done),
    .cap_rdata      (cap_rdata)
  );

  // ==========================================================================
  // Engines and their banks
  // ==========================================================================
  assign tap_chain[0] = delayed_sample;

  genvar engine;
  generate
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_engine
      assign bank_request[engine] = coef_req & (coef_addr[11:9] == engine);

`ifdef COCOON_LOW_POWER
      wire [27:0] engine_coefficient;
`endif

      coef_bank u_coef_bank (
        .clk                (clk),
        .rst_n              (rst_n),
        .reset              (datapath_reset),
`ifdef COCOON_LOW_POWER
        .dp_reset           (dp_reset),
        .scan_en            (scan_en),
        .engine_coefficient (engine_coefficient),
`endif
        .start              (bank_start),
        .profile            (profile_current),
        .run                (sample_run),
        .access_request     (bank_request[engine]),
        .access_write       (coef_write),
        .access_address     (coef_addr[8:0]),
        .access_data        (coef_wdata),
        .access_done        (bank_done[engine]),
        .coefficient        (coefficient[engine])
      );

      conv_engine u_conv_engine (
        .clk         (clk),
        .reset       (datapath_reset),
        .scan_en     (scan_en),
        .tap_shift   (tap_shift),
        .tap_in      (tap_chain[engine]),
        .tap_out     (tap_chain[engine+1]),
        .start       (engine_start),
`ifdef COCOON_LOW_POWER
        .coefficient ({4'd0, engine_coefficient}),
`else
        .coefficient (coefficient[engine]),
`endif
        .result_i    (results_i[28*engine +: 28]),
        .result_q    (results_q[28*engine +: 28])
      );
    end
  endgenerate

  // ==========================================================================
  // Coefficient ring access
  // ==========================================================================
  // An engine number beyond the last bank completes at once with zero data.
  always @(posedge clk) begin
    if (coef_req)
      coef_engine <= coef_addr[11:9];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_done <= 1'b0;
    else
      coef_done <= (|bank_done) | coef_missing;
  end

  always @(*) begin
    coef_selected = 32'd0;
    for (bank = 0; bank < NUM_ENGINES; bank = bank + 1)
      if (coef_engine == bank)
        coef_selected = coefficient[bank];
  end

`ifdef COCOON_LOW_POWER
  wire rdata_clk;

  clock_gate u_gate_coef_rdata (
    .clk         (clk),
    .enable      (coef_missing | (|bank_done)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (coef_missing)
      coef_rdata <= 32'd0;
    else
      coef_rdata <= coef_selected;
  end
`else
  always @(posedge clk) begin
    if (coef_missing)
      coef_rdata <= 32'd0;
    else if (|bank_done)
      coef_rdata <= coef_selected;
  end
`endif

  // ==========================================================================
  // Sum, Doppler and transmit
  // ==========================================================================
  echo_sum #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_echo_sum_i (
    .clk            (clk),
    .engine_results (results_i),
    .shift          (sum_shift),
    .total          (total_i)
  );

  echo_sum #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_echo_sum_q (
    .clk            (clk),
    .engine_results (results_q),
    .shift          (sum_shift),
    .total          (total_q)
  );

  doppler u_doppler (
    .clk        (clk),
    .reset      (datapath_reset),
`ifdef COCOON_LOW_POWER
    .scan_en    (scan_en),
`endif
    .boundary   (boundary),
    .run        (sample_run),
    .step       (sample_step),
    .output_run (output_run),
    .total_i    (total_i),
    .total_q    (total_q),
    .echo       (echo)
  );

  // The echo is ready one edge after the boundary phase, on the slot phase
  // of the delayed read.
  tx_lane u_tx_lane (
    .clk      (clk),
    .rst_n    (rst_n),
    .reset    (datapath_reset),
    .load     (read_strobe),
    .echo     (echo),
    .tx_data  (tx_data),
    .tx_frame (tx_frame)
  );

endmodule
