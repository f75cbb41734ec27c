# ==============================================================================
# cocoon_rts.modes.toml : modes of the parts with an 87.5 MHz core clock
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cocoon_rts_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/cocoon_rts_scan.sdc"]
