# ============================================================================
# tsa.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/tsa.limits.toml"
design = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/tsa/1_synth.v"
odb   = "build/tsa/6_final.odb"
gds   = "build/tsa/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsa_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The specification states neither drive nor load. A mid-size buffer and
# 10 fF are assumed at every port, as the constraints state.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# In shift mode the streams keep their functional budgets and the scan ports
# get a quarter of the 40 ns cycle.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in the layout"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo/write_gray", "u_sample_fifo/read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo/flush_request", "u_sample_fifo/flush_ack"]
reason = "flush request and acknowledgement, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo/memory"]
reason = "FIFO words are read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_ddc_n"]
reason = "asynchronous reset pins, each released through tsa_reset_sync"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_ddc_n"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the clears directly"
