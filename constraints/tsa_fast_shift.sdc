# ============================================================================
# tsa_fast_shift.sdc : speed grade scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ddc  -period 40.0 [get_ports clk_ddc]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_ddc]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ddc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds both test pins high. Every flop shifts, every clock gate
# is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# Neighbouring blocks drive through a mid-size buffer and see about 10 fF of
# wire and pin, since every stream port is registered at both ends.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Sample stream, west edge, clk_ddc
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set outside [at_mean_arrival clk_ddc]
set_input_delay  {*}$outside -max 5.0 $sample_inputs
set_input_delay  {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Result stream, east edge, clk_core
# ----------------------------------------------------------------------------

set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 3.6 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_input_delay  {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------------------

# The tester gets a quarter of the 40 ns shift cycle on each side.
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# Chains 0 to 7 and scan_en, clk_core
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 10.0 [get_ports $core_chains]
set_input_delay  {*}$outside -min 0.0  [get_ports $core_chains]
set_output_delay {*}$outside -max 10.0 [get_ports $core_outputs]
set_output_delay {*}$outside -min 0.0  [get_ports $core_outputs]
set_input_delay  {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_en]

# Chain 8, clk_ddc
set outside [at_mean_arrival clk_ddc]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Sample FIFO crossings
# ----------------------------------------------------------------------------

# The crossings keep the bounds of functional mode, one core period of
# 6.666 ns. Without a bound each crossing would be timed as a synchronous
# path between the two 40 ns clocks.

# Write pointer, Gray coded, into its clk_core synchronizer. One functional
# core period keeps the skew between its bits below one count.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_write_gray_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_write_gray_sync/first_stage*]

# Read pointer, Gray coded, into its clk_ddc synchronizer. Bounded like the
# write pointer.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_read_gray_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_read_gray_sync/first_stage*]

# FIFO words read into clk_core. A word is read only after the write pointer
# that covers it has passed the two-flop synchronizer, so one functional core
# period leaves a full period of margin.
set_max_delay 6.666 -ignore_clock_latency -from [get_cells u_sample_fifo/memory*] \
    -to [get_cells u_sample_fifo/read_data*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_cells u_sample_fifo/memory*] \
    -to [get_cells u_sample_fifo/read_data*]

# Flush request, a level into its clk_core synchronizer. One functional core
# period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_flush_request_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_flush_request_sync/first_stage*]

# Flush acknowledgement, a level into its clk_ddc synchronizer. One
# functional core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_flush_ack_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_flush_ack_sync/first_stage*]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# With the synchronizers bypassed, rst_core_n reaches every clk_core clear
# directly. Half the shift cycle bounds that net, since the tester releases
# the reset with the clocks stopped.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is not checked, since the input is asynchronous to clk_core.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ddc_n is bounded in the same way to every clk_ddc clear.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ddc_n]
# Hold is not checked, since the input is asynchronous to clk_ddc.
set_false_path -hold -from [get_ports rst_ddc_n]
