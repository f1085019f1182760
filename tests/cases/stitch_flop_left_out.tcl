# ============================================================================
# stitch_flop_left_out.tcl : one clk_core flop dropped from its chain
# ============================================================================

# flow/stitch.tcl sources this after ordering the chains and must then stop,
# since the dropped flop's scan input is on no net.
lset chains 0 [lrange [lindex $chains 0] 1 end]
