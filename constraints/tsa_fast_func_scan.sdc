# ============================================================================
# tsa_fast_func_scan.sdc : speed grade scan ports in functional mode
# ============================================================================

# The scan ports carry no data in functional mode, but scan_out follows the
# last flop of its chain and scan_in reaches the first. A quarter of the core
# period on each side keeps them bounded without steering the layout. For
# chains 0 to 7 that is 1.667 ns, rounded down to 1.6 ns.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Chains 0 to 7, clk_core
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 1.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 1.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# Chain 8, clk_ddc
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_ddc]
set_input_delay  {*}$outside -max 3.1 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 3.1 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
