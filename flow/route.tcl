# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $run_dir/5_3_hold.odb
set ::clock_tree_built 1
read_constraints func
setup_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access, so their capacity is cut the most.
# Less crowding there shortens detailed routing by more than half.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route stops on any overflow that its iterations leave. The database
# is then kept for the congestion picture beside the router's report.
proc route_globally {} {
    if {[catch {global_route -congestion_report_file $::run_dir/reports/congestion.rpt \
                    -congestion_iterations 100 -verbose} message]} {
        write_db $::run_dir/5_4_grt_failed.odb
        error "global route: $message"
    }
}

route_globally
estimate_parasitics -global_routing
summary global

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------

# Wires seen by the router are longer than the placement estimate. The
# design is routed afresh after repair, since the incremental router stopped
# on a corrupt edge count (GRT-0229, usage 65534) once the repaired cells
# were legalized. A full global route takes under a minute here.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
global_connect
route_globally
estimate_parasitics -global_routing
summary repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $run_dir/reports/check_placement_route.rpt
global_connect
check_antennas -report_file $run_dir/reports/antenna_global.rpt
write_db $run_dir/5_4_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $run_dir/reports/route_drc.rpt
detailed_route \
    -output_drc          $drc_report \
    -droute_end_iter     $route_iterations \
    -drc_report_iter_step 10 \
    -verbose             1

# Diodes added after detailed routing need their nets routed again.
set rounds 0
while {[check_antennas -report_file $run_dir/reports/antenna_route.rpt] && $rounds < $antenna_rounds} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    incr rounds
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

# The router writes its report even when it is empty.
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set summary [open $run_dir/reports/route.rpt w]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_rounds $rounds]
close $summary
puts [exec cat $run_dir/reports/route.rpt]

write_db $run_dir/5_4_route.odb
