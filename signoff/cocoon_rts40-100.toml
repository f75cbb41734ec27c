# ==============================================================================
# cocoon_rts40-100.toml : sign-off configuration of the 100 MHz grade
# ==============================================================================

include = ["signoff/cocoon_rts40-100.limits.toml", "signoff/cocoon_rts.common.toml"]
design  = "designs/cocoon_rts40-100.json"

# The trial times release 2.2's layout against the grade's limits with
# -D layout=build/release-2.2/build/cocoon_rts40.
[vars]
layout = "build/cocoon_rts40-100"

[files]
synth = "$layout/synth/cocoon_rts.v"
def   = "$layout/final/cocoon_rts.def"
gds   = "$layout/final/cocoon_rts.gds"

# ------------------------------------------------------------------------------
# Own rule decks
# ------------------------------------------------------------------------------
# The kit's rule TM2.bR, which the kit's deck does not mark between two wide
# lines
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cocoon_rts40-100_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/cocoon_rts_scan.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload run at 10 ns, between the figures that it prints
[power]
workload = "test=workload,period_ns=10.0"
from_ns  = "echo_start_ns"
to_ns    = "echo_end_ns"

# ------------------------------------------------------------------------------
# Coefficient copies
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["*u_coef_copy*"]
reason = "each coefficient bank's copy of one profile is a latch array, eight 28-bit rows written through their own clock gates during a refill; storage like the SRAMs, not on the scan chains"

# ------------------------------------------------------------------------------
# Core power
# ------------------------------------------------------------------------------
# Workload power less the pads', the energy per echo sample of release 2.1's
# 35.9 mW at 87.5 MHz, taken to 100 MHz
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 41.0
