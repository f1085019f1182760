# ============================================================================
# model_without_derate.tcl : boundary timing with the derates taken out
# ============================================================================

unset_timing_derate
