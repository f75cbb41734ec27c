# ==============================================================================
# checks_timing.sdc : clocks of the hand-made timing case
# ==============================================================================

create_clock -name CORE_CLK -period 11.4286 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name RXCLK$lane -period 91.4286 [get_ports rx${lane}_clk]
}
create_clock -name RCLK -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_input_transition 1.0 [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
