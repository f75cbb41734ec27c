# ==============================================================================
# synth.tcl : synthesis of the chip top to kit cells
# ==============================================================================
# Called by the Makefile with the output folder as the only word. The sources,
# constraints and kit views come from the environment that flow/kit.mk sets.

set out_dir [lindex $argv 0]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The cell library goes first because it sets the time unit.
read_liberty $::env(STD_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Pads never serve as buffers, and clock gates come only from the RTL wrapper.
set_dont_use $::env(SYNTH_DONT_USE)
set_clock_gating -off
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the RTL is kept under its own name and polarity, so that
# the sign-off structure check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set define_options {}
foreach define $::env(RTL_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top $::env(TOP) {*}$define_options {*}$::env(RTL_FILES)
link_design $::env(TOP)

foreach sdc $::env(SYNTH_SDC) {
  read_sdc $sdc
}

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$::env(TOP).v
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
