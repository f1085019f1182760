# ============================================================================
# signoff_rc.tcl : extraction settings of the sign-off command
# ============================================================================

# The PDK's rules with the technology LEF's cut resistances, and capacitance
# alone scaled for the slow (max RC) and fast (min RC) corners. On route-7
# the three SPEF files matched those of sign-off apart from the date line.
set signoff_rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set slow_cap_scale  1.12
set fast_cap_scale  0.88
