# ==============================================================================
# pnr_hook.tcl : router settings that have no OpenROAD equivalent
# ==============================================================================

# No crosstalk buffering: no limit asks for it, and at global route it added
# about 1,650 buffers and cost the core clock 2.25 ns of setup slack.
set_signoff_parts -noise_cures 0
