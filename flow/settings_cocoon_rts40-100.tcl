# ==============================================================================
# settings_cocoon_rts40-100.tcl : layout settings of the 100 MHz grade
# ==============================================================================
# Read after settings.tcl and settings_cocoon_rts40.tcl. Only the values that
# differ from the five-engine part at 87.5 MHz stand here.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die, core and macros are held for the board, so the repair at 10 ns
# may place up to 57%.
set utilization_max         0.57

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The 40 clusters of release 2.2, whatever the units' placement at 10 ns
set spare_cluster_count     40

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
# rst_n is timed against the core clock, so the core reset synchronizer's
# flops sit at the pad. Its bypass multiplexer, the root of the core reset
# tree, stays where placement put it, or the whole tree would start at the
# pad and one branch would be routed round the south macro row.
set reset_sync_at_pad       u_core.u_reset_sync_core.stage_

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The transmit branch taps an ungated net. The tree at 10 ns offered the
# Doppler phase gate's output as the nearest arrival, which stopped TXCLK.
set tx_tap_ungated          1

# ------------------------------------------------------------------------------
# Transmit delay chains
# ------------------------------------------------------------------------------
# The window at 10 ns is 3.75 ns wide, so the chain is sized for 0.15 ns at
# each end, with a finer third kind of delay cell. On release 2.2's layout
# the placement estimate read the transmit hold 0.04 ns better and the
# setup 0.05 ns worse than sign-off's extraction, so the chain is sized on
# those offsets.
set tx_min_margin           0.15
set tx_fine_cell            sg13g2_dlygate4sd2_1
set tx_hold_offset          -0.04
set tx_setup_offset         0.05

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# The fast corner's hold read +0.018 ns in the flow and +0.001 ns at sign-off
# on the first routed layout of the grade.
set eco_hold_margin         0.05
