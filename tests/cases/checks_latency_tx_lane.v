// ----------------------------------------------------------------------------
// checks_latency_tx_lane.v : transmit lane with sixteen extra stages
// ----------------------------------------------------------------------------

// A bad case for the latency probe: each output sample waits two more sample
// slots before it is sent, so the capture to pad count exceeds its limit.
module tx_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset,
  input  wire        load,
  input  wire [23:0] echo,
  output reg  [2:0]  tx_data,
  output reg         tx_frame
);

  localparam STAGES = 16;

  reg [STAGES-1:0] load_delay;
  reg [23:0]       echo_delay [0:STAGES-1];
  reg [20:0]       remaining;
  integer          stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_delay <= {STAGES{1'b0}};
    else if (reset)
      load_delay <= {STAGES{1'b0}};
    else
      load_delay <= {load_delay[STAGES-2:0], load};
  end

  always @(posedge clk) begin
    echo_delay[0] <= echo;
    for (stage = 1; stage < STAGES; stage = stage + 1)
      echo_delay[stage] <= echo_delay[stage-1];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data   <= 3'd0;
      tx_frame  <= 1'b0;
      remaining <= 21'd0;
    end else if (reset) begin
      tx_data   <= 3'd0;
      tx_frame  <= 1'b0;
      remaining <= 21'd0;
    end else if (load_delay[STAGES-1]) begin
      tx_data   <= echo_delay[STAGES-1][23:21];
      tx_frame  <= 1'b1;
      remaining <= echo_delay[STAGES-1][20:0];
    end else begin
      tx_data   <= remaining[20:18];
      tx_frame  <= 1'b0;
      remaining <= {remaining[17:0], 3'd0};
    end
  end

endmodule
