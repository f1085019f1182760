# ============================================================================
# scan.tcl : buffer removal and scan flop replacement
# ============================================================================

source flow/config.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_verilog $run_dir/1_synth.v
link_design $top

foreach cell $dont_use { set_dont_use [get_lib_cells $cell] }

# ----------------------------------------------------------------------------
# Ties and buffers
# ----------------------------------------------------------------------------

# One tie cell for each load, before the buffers go, since a tie may drive
# several buffers.
foreach {cell pin} [concat $tie_low $tie_high] {
    set lib_cell [get_lib_cells $cell]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# The area script of synthesis buffers for its own delay model. Placement
# repair buffers again with real distances.
remove_buffers

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

# Replacement must come before the power grid, since scan_replace crashes on
# a database with special nets on IHP.
set_dft_config -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Checkpoint and area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}

set report [open $run_dir/reports/scan.rpt w]
puts $report [format "%-20s %12d" cells $cells]
puts $report [format "%-20s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-20s %12d" scan_flops $scan_flops]
close $report

write_db $run_dir/2_scan.odb
