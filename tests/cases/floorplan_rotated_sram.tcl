# ============================================================================
# floorplan_rotated_sram.tcl : spectrum bank 1 turned to R0, a bad floorplan
# ============================================================================

# The floorplan check reads this after the placed database and must fail,
# since the south row must face north (MX).
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp {^u_peak/u_spectrum\[1\]} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        incr turned
    }
}
if {$turned != 1} { error "spectrum bank 1 not found" }
