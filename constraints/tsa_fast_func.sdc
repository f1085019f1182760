# ============================================================================
# tsa_fast_func.sdc : speed grade functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_ddc  -period 12.5  [get_ports clk_ddc]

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

# Functional mode holds the test pins low. Up to placement the flow reads
# this file alone, so that functional paths steer placement and repair and
# the shift constraints are only checked.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Sample FIFO crossings
# ----------------------------------------------------------------------------

# The two clocks share a 4 ps grid, so without a bound each crossing would be
# timed as a synchronous path with a few picoseconds of window.

# Write pointer, Gray coded, into its clk_core synchronizer. One core period
# keeps the skew between its bits below one count.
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
# that covers it has passed the two-flop synchronizer, so one core period
# leaves a full period of margin.
set_max_delay 6.666 -ignore_clock_latency -from [get_cells u_sample_fifo/memory*] \
    -to [get_cells u_sample_fifo/read_data*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_cells u_sample_fifo/memory*] \
    -to [get_cells u_sample_fifo/read_data*]

# Flush request, a level into its clk_core synchronizer. One core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_flush_request_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ddc] \
    -to [get_cells u_sample_fifo/u_flush_request_sync/first_stage*]

# Flush acknowledgement, a level into its clk_ddc synchronizer. One core
# period, like the flush request.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_flush_ack_sync/first_stage*]
# Hold is not checked, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells u_sample_fifo/u_flush_ack_sync/first_stage*]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through its reset
# synchronizer. One core period bounds the wire to the synchronizer's clears.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is not checked, since the input is asynchronous to clk_core.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ddc_n is bounded in the same way into the clk_ddc reset synchronizer.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_ddc_n]
# Hold is not checked, since the input is asynchronous to clk_ddc.
set_false_path -hold -from [get_ports rst_ddc_n]
