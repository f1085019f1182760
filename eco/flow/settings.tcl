# ============================================================================
# settings.tcl : final revision settings over the base's
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The running maximum is the first entry of the ranked list.
set compare_pattern    {u_peak/*rank_power*/D}

# The final netlist is 4.5% larger than the base's. At the base's density
# its first placement routed globally with no overflow (Metal2 43.6% and
# Metal3 38.9% of capacity, run place-f1), so the density stays.
set place_density      0.65

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The outline is the base's, so the final netlist has a ceiling only.
set target_util        0.56
set util_floor         0.0

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# Estimates and repair use the wire capacitance of the sign-off corners
# (eco/flow/rc.tcl), and the routed database is repaired once more on the
# sign-off extraction, so the base's 15% allowance for the extraction gap is
# cut to 5%. Setup keeps 0.15 ns after the tree: in route-f1 the exclusion
# test's path to second_power read +0.051 ns there and -0.059 ns on the
# sign-off extraction, which on a long net differs from the estimate by more
# than the capacitance scale, and the repair stage can only resize and swap
# pins (eco/flow/repair.tcl).
set setup_margin       0.15
set electrical_margin  5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The same first placement left Metal4 and Metal5 at 10% and 5%, so the cut
# on the lower layers stays as in the base.
set route_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Repair on the sign-off extraction
# ----------------------------------------------------------------------------

# What remains after extraction at the sign-off corners is repaired on the
# routed database with small margins, since that timing is sign-off's own.
set eco_setup_margin      0.05
set eco_hold_margin       0.03
set eco_electrical_margin 3
