# ============================================================================
# finish.tcl : fill, final checks, database, DEF and timing
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $run_dir/5_4_route.odb
set ::clock_tree_built 1
read_constraints func
setup_rc

set block [ord::get_db_block]
set problems {}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry nothing but the rails, so they go in after routing. Decap
# cells would put Metal1 beside finished wires and are left out.
filler_placement $fill_cells
check_placement -verbose -report_file_name $run_dir/reports/check_placement_final.rpt
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $run_dir/reports/final_grid_$net.rpt} result]} {
        lappend problems "check_power_grid $net: $result"
    }
}

set antennas [check_antennas -report_file $run_dir/reports/antenna_final.rpt]
if {$antennas} { lappend problems "$antennas nets break the antenna rule" }

# Router violations from the route stage
set handle [open $run_dir/reports/route.rpt]
regexp -line {^router_violations\s+(\d+)} [read $handle] -> router_violations
close $handle
if {$router_violations} { lappend problems "$router_violations router violations" }

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_verilog -remove_cells $fill_cells $run_dir/6_final.v

# The stream script reads the DEF with these views, by absolute path.
set handle [open $run_dir/6_final.stream.json w]
puts $handle [format {{"top": "%s", "def": "%s", "gds_out": "%s", "layer_map": "%s", "layer_properties": "%s", "lef": ["%s"], "gds": ["%s"]}} \
    $top [file normalize $run_dir/6_final.def] [file normalize $run_dir/6_final.gds] \
    $layer_map $platform_dir/sg13g2.lyp \
    [join [list $tech_lef $cell_lef $sram_lef] {", "}] \
    [join [list $cell_gds $sram_gds] {", "}]]
close $handle

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $run_dir/6_final.spef
read_spef $run_dir/6_final.spef
summary extracted

set timing $run_dir/reports/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count $report_paths \
    -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count $report_paths \
    -digits 3 >> $timing
report_clock_skew -setup -scenes slow -digits 3 > $run_dir/reports/final_skew.rpt
report_clock_skew -hold -scenes fast -digits 3 >> $run_dir/reports/final_skew.rpt

# SRAM read paths with both clock arrivals
set sram_cells [get_cells -of_objects [get_pins */A_CLK]]
report_checks -path_delay max -scenes slow -from $sram_cells -group_path_count 6 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $run_dir/reports/final_sram.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $run_dir/reports/final.rpt w]
puts $summary [format "%-22s %12.3f" wns_ns [slack slow max]]
puts $summary [format "%-22s %12.3f" tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]]
puts $summary [format "%-22s %12.3f" hold_wns_ns [slack fast min]]
puts $summary [format "%-22s %12.3f" hold_wns_slow_ns [slack slow min]]
puts $summary [format "%-22s %12d" router_violations $router_violations]
puts $summary [format "%-22s %12d" antenna_nets $antennas]
puts $summary [format "%-22s %12d" cells $cells]
puts $summary [format "%-22s %12.1f" cell_area_um2 $cell_area]
foreach problem $problems { puts $summary "problem: $problem" }
close $summary
puts [exec cat $run_dir/reports/final.rpt]
