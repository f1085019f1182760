# ============================================================================
# constraints_unmatched.sdc : functional constraints with a stale name
# ============================================================================

# The flow check must reject this file, since its last exception names a
# register that the design does not hold.
source constraints/tsa_func.sdc

# Stale exception: the FIFO has no register of this name.
set_false_path -hold -from [get_cells u_sample_fifo/write_pointer_gray*]
