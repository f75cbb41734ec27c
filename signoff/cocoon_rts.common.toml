# ==============================================================================
# cocoon_rts.common.toml : sign-off settings of every layout of the chip
# ==============================================================================

# The kit's cell views, with the pad ring's LEF added, which a DEF needs.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The kit's corners, each with the pad library of the same process corner,
# taken from the platform as the flow reads it.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit ships the fast view of both memories at -55 C only.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.macro_pin]]
name   = ["u_pad_tx_*/pad", "u_pad_ring_out/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF is above the output pads' Liberty capacitance limits of 0.7 to 2.6 pF, and inside the range of their delay tables"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link.g_lane*.u_lane_rx.write_pointer_gray*", "u_core.u_link.g_lane*.u_ebuf_read.read_pointer_gray*"]
reason = "Gray pointers of the elastic buffers, one two-flop synchronizer per bit on the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link.g_lane*.u_lane_rx.aligned*", "u_core.u_link.g_lane*.u_lane_rx.overflow*",
          "u_core.u_link.g_lane*.u_lane_rx.retrain_ack*", "u_core.u_link.g_lane*.u_retrain.request*"]
reason = "lane status levels and the retrain request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_if.request_flag*", "u_core.u_reg_file.ack_flag*"]
reason = "request and acknowledge toggles of the register ring"

[[crossing]]
scheme = "synchroniser"
from   = ["trigger"]
reason = "an outside pin with no relation to any clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link.g_lane*.u_lane_rx.storage*"]
reason = "elastic buffer entries, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_if.hold_reg*", "u_core.u_reg_file.response_*", "u_core.u_reg_file.frame_write*",
          "u_core.u_reg_file.frame_address*"]
reason = "held ring frame and response fields, sampled only after the synchronized toggle"

# The scan mode only shifts the chains through lockup latches, with the reset
# pin held inactive, so the reset scheme is judged in the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "an outside pin, released through one reset synchronizer per clock domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lockup latches and scan output gates are added in layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock domains in the scan chains"
