# ==============================================================================
# cocoon_rts.modes.toml : modes and workload of the 87.5 MHz parts
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cocoon_rts_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/cocoon_rts_scan.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload run's steady echo, between the figures that it prints.
[power]
workload = "test=workload"
from_ns  = "echo_start_ns"
to_ns    = "echo_end_ns"
