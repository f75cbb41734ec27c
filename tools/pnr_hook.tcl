# ==============================================================================
# pnr_hook.tcl : router settings that have no OpenROAD equivalent
# ==============================================================================

# Crosstalk cures that need no timing aim: nets ahead of reset pins, nets
# into the memories and wires over them
set_signoff_parts -noise_cures 1
