# ==============================================================================
# cocoon_rts40-100_func.sdc : functional mode constraints, 100 MHz grade
# ==============================================================================

set core_period   10.0
set lane_period   80.0
set ring_period   40.0
set cross_bound   8.0

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
create_generated_clock -name TXCLK -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

foreach lane {0 1 2 3} {
  create_clock -name RXCLK$lane -period $lane_period [get_ports rx${lane}_clk]
}

create_clock -name RCLK -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.3    [get_clocks {CORE_CLK TXCLK}]
set_clock_uncertainty -setup 2.4    [get_clocks {RXCLK0 RXCLK1 RXCLK2 RXCLK3}]
set_clock_uncertainty -setup 1.2    [get_clocks RCLK]
set_clock_uncertainty -hold  0.05   [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Mode
# ==============================================================================
# Test pins are held inactive so that only functional paths are timed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Board
# ==============================================================================
# The pads are driven from the board, not from a library cell. The load is in
# pF, the Liberty capacitance unit.
set_input_transition 1.0  [all_inputs]
set_load             10.0 [all_outputs]

# ==============================================================================
# Lane inputs, north edge
# ==============================================================================
# Double data rate, edge aligned: a half-word is launched after each edge of
# the lane clock and captured by the opposite edge.
foreach lane {0 1 2 3} {
  set lane_data [get_ports rx${lane}_data*]
  set_input_delay -clock RXCLK$lane -max 20.5 $lane_data
  set_input_delay -clock RXCLK$lane -min 3.0  $lane_data
  set_input_delay -clock RXCLK$lane -clock_fall -add_delay -max 20.5 $lane_data
  set_input_delay -clock RXCLK$lane -clock_fall -add_delay -min 3.0  $lane_data
}

# ==============================================================================
# Transmit lane, east edge
# ==============================================================================
set transmit [get_ports {tx_data* tx_frame}]
set_output_delay -clock TXCLK -max 5.1  $transmit
set_output_delay -clock TXCLK -min -0.8 $transmit

# ==============================================================================
# Register ring, south edge
# ==============================================================================
set_input_delay  -clock RCLK -max 18.0 [get_ports {ring_in ring_load}]
set_input_delay  -clock RCLK -min 0.0  [get_ports {ring_in ring_load}]
set_output_delay -clock RCLK -max 20.0 [get_ports ring_out]
set_output_delay -clock RCLK -min 0.0  [get_ports ring_out]

# ==============================================================================
# Asynchronous inputs
# ==============================================================================
# The trigger pin has no relation to any clock. Its first synchronizer stage
# must see it within the bound, and a hold check has no meaning for it.
set_max_delay $cross_bound -ignore_clock_latency -from [get_ports trigger]
set_false_path -hold -from [get_ports trigger]

# ==============================================================================
# Reset
# ==============================================================================
# The board releases rst_n 5 ns to 9 ns after the core clock edge that
# launches a multiframe, and the core reset synchronizer must take the
# release on the next edge at every corner, or the pad-to-pad delay moves by
# one cycle. The pin is therefore timed against CORE_CLK, with recovery and
# removal checked at that synchronizer.
set_input_delay -clock CORE_CLK -max 9.0 [get_ports rst_n]
set_input_delay -clock CORE_CLK -min 5.0 [get_ports rst_n]

# The lane and ring reset synchronizers release on clocks that have no
# relation to the core clock, so only the delay from the pin to them is
# bounded. A bound from an input port counts from the clock edge and takes
# in the port's input delay, so the bound from the pin is added to it.
set to [get_pins [list u_core.u_reset_sync_rx*/RESET_B u_core.u_reset_sync_ring.*/RESET_B]]
set_max_delay [expr {9.0 + $cross_bound}] -ignore_clock_latency -from [get_ports rst_n] -to $to
set_false_path -hold -from [get_ports rst_n] -to $to

# ==============================================================================
# Lane crossings
# ==============================================================================
set lane_rx   u_core.u_link.g_lane*.u_lane_rx
set lane_read u_core.u_link.g_lane*.u_ebuf_read
set retrain   u_core.u_link.g_lane*.u_retrain

# The Gray write pointer goes into a two-flop synchronizer in the core. The
# bound keeps the four bits together, and the lane clock is unrelated, so the
# hold check is cut.
set from [get_cells $lane_rx.write_pointer_gray*]
set to   [get_pins $lane_read.u_sync_write_pointer.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The Gray read pointer goes back into a synchronizer in the lane domain,
# bounded for the same reason.
set from [get_cells $lane_read.read_pointer_gray*]
set to   [get_pins $lane_rx.u_sync_read_pointer.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Aligned and overflow status levels are synchronized into the core.
set from [get_cells [list $lane_rx.aligned* $lane_rx.overflow*]]
set to   [get_pins [list $lane_read.u_sync_aligned.stage_meta*/D $lane_read.u_sync_overflow.stage_meta*/D]]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The retrain request level is synchronized into the lane domain.
set from [get_cells $retrain.request*]
set to   [get_pins $lane_rx.u_sync_request.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The retrain acknowledge level is synchronized back into the core.
set from [get_cells $lane_rx.retrain_ack*]
set to   [get_pins $retrain.u_sync_ack.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Buffer entries are read through the core multiplexer only once the
# synchronized write pointer covers them, so they are stable when sampled.
set from [get_cells $lane_rx.storage*]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to [get_clocks CORE_CLK]
set_false_path -hold -from $from -to [get_clocks CORE_CLK]

# ==============================================================================
# Register ring crossings
# ==============================================================================
set ring_if  u_core.u_ring_if
set reg_file u_core.u_reg_file

# The request toggle goes into a two-flop synchronizer in the core.
set from [get_cells $ring_if.request_flag*]
set to   [get_pins $reg_file.u_sync_request.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The held frame is sampled by the core only after the synchronized toggle
# shows a new request, and it stays unchanged until the next ring load.
set from [get_cells $ring_if.hold_reg*]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to [get_clocks CORE_CLK]
set_false_path -hold -from $from -to [get_clocks CORE_CLK]

# The acknowledge toggle goes into a two-flop synchronizer in the ring domain.
set from [get_cells $reg_file.ack_flag*]
set to   [get_pins $ring_if.u_sync_ack.stage_meta*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The response fields are held while the acknowledge toggle is stable, and
# the ring loads them only after the synchronized toggle matches its request.
set from [get_cells [list $reg_file.response_* $reg_file.frame_write* $reg_file.frame_address*]]
set to   [get_pins $ring_if.shift_reg*/D]
set_max_delay $cross_bound -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# ==============================================================================
# Capture memory
# ==============================================================================
# The read data are taken on the second edge after the read, and the
# controller issues no access in the cycle after a read, so the macro output
# has two cycles for setup and keeps the hold check of the first edge.
set capture_macro [get_cells u_core.u_echo_path.u_capture_line.u_capture_memory.u_macro]
set_multicycle_path -setup 2 -from $capture_macro
set_multicycle_path -hold 1 -from $capture_macro

# ==============================================================================
# Scan shift paths
# ==============================================================================
# Scan flops keep their shift input checks in this mode, so that the flow
# repairs hold on the shift paths. The scan inputs and the lockup latches
# between clock domains exist only once the chains are stitched.
set scan_inputs [get_ports scan_in*]
set lockups     [get_cells -quiet -filter "ref_name =~ sg13g2_dl*" scan_lockup_*]

# A scan input pin is not used in this mode. It gets the same bound as an
# asynchronous pin, and no hold check.
set_max_delay $cross_bound -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# A lockup latch hands a shift bit to the next clock domain's scan input,
# which is only used in test mode, so it is bounded like any crossing.
if {[llength $lockups]} {
  set_max_delay $cross_bound -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
