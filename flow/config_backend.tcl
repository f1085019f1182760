# ============================================================================
# config_backend.tcl : back-end settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set cell_fast_lib      $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_fast_lib      $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
set sram_gds           $sram_dir/gds/$sram_master.gds
set cell_gds           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set layer_map          $platform_dir/sg13g2.map
set rcx_rules          $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

set scan_core_chains   8
set scan_ddc_chain     8
set scan_port_buffer   sg13g2_buf_2

# First stages of the two-flop synchronizers and of the reset synchronizers,
# as regular expressions on the flop names.
set scan_first_stages  {{_sync/first_stage(\[\d+\])?\$} {_reset/release_stage\[0\]\$}}

# Height of the bands that a chain crosses in turn, about five rows.
set scan_band_um       19.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_cluster_um     60
set cts_buffer_um      200

# The SRAM clock pins join the tree at this level below the root, so that the
# macros are clocked ahead of their read-data flops.
set sram_clock_level   4

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
# which the flow's extraction uses; route-4 read 0.19 ns worse there than in
# the flow's final report. Setup repair after the tree keeps that much in
# hand, and design repair keeps 15% of each slew and capacitance limit
# (route-5: 6 SRAM data pins 7% over the slew limit and one flop 4% over its
# load at sign-off, none in the flow).
set setup_margin       0.20
set electrical_margin  15

set hold_margin        0.10

# Hold at the SRAM inputs fell from +0.084 ns after the tree to +0.007 ns at
# sign-off in route-5, since the SRAM clocks lead their flops. A margin of
# 0.20 ns on every endpoint took 7,775 hold buffers (mostly scan paths), so
# the SRAM inputs alone get delay cells up to their own margin.
set sram_hold_margin   0.20
set sram_hold_cell     sg13g2_dlygate4sd1_1
set sram_hold_rounds   3
set hold_buffer_pct    20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell       sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     10
set antenna_rounds     4
set route_iterations   64

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Fill only. Decap cells carry Metal1 beyond the rails and are kept out once
# the wires are in.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture_width      1000
