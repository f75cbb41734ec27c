# ==============================================================================
# cocoon_rts_scan.sdc : scan shift mode constraints
# ==============================================================================

set shift_period  50.0
set port_budget   15.0

# ==============================================================================
# Clocks
# ==============================================================================
# The tester drives all six clock pads from one 20 MHz source, so the clocks
# form one synchronous group and every path between them is timed.
create_clock -name CORE_CLK -period $shift_period [get_ports core_clk]
create_generated_clock -name TXCLK -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

foreach lane {0 1 2 3} {
  create_clock -name RXCLK$lane -period $shift_period [get_ports rx${lane}_clk]
}

create_clock -name RCLK -period $shift_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 1.5  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Mode
# ==============================================================================
# Test mode bypasses the reset synchronizers, and the reset pin is held
# inactive so that no flop is cleared while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
# Scan enable high selects the shift input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# The kit's scan flops time their functional input whatever the enable is.
# While shifting that input is never used, so its checks are switched off
# here, which also leaves the functional crossings out of this mode.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to D $scan_flops
}

# ==============================================================================
# Board
# ==============================================================================
set_input_transition 1.0  [all_inputs]
set_load             10.0 [all_outputs]

# ==============================================================================
# Ports
# ==============================================================================
foreach lane {0 1 2 3} {
  set_input_delay -clock RXCLK$lane -max $port_budget [get_ports rx${lane}_data*]
  set_input_delay -clock RXCLK$lane -min 0.0          [get_ports rx${lane}_data*]
}

set_input_delay  -clock RCLK  -max $port_budget [get_ports {ring_in ring_load}]
set_input_delay  -clock RCLK  -min 0.0          [get_ports {ring_in ring_load}]
set_output_delay -clock RCLK  -max $port_budget [get_ports ring_out]
set_output_delay -clock RCLK  -min 0.0          [get_ports ring_out]

set_output_delay -clock TXCLK -max $port_budget [get_ports {tx_data* tx_frame}]
set_output_delay -clock TXCLK -min 0.0          [get_ports {tx_data* tx_frame}]

set_input_delay  -clock CORE_CLK -max $port_budget [get_ports {trigger scan_in*}]
set_input_delay  -clock CORE_CLK -min 0.0          [get_ports {trigger scan_in*}]
set_output_delay -clock CORE_CLK -max $port_budget [get_ports scan_out*]
set_output_delay -clock CORE_CLK -min 0.0          [get_ports scan_out*]
