# ============================================================================
# xprop_unreset_valid.sed : output FIFO occupancy flops left without reset
# ============================================================================
/^ *sg13g2_[a-z0-9_]* \\u_formatter\/occupied\[[0-9]*\]/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
