# ============================================================================
# floorplan_far_capture.tcl : one capture flop moved away from its SRAM
# ============================================================================

# The floorplan check reads this after the placed database and must fail,
# since bit 0 of window bank 0 then reaches its flop 200 um from the pin.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]
        || ![regexp {^u_window_store/u_bank\[0\]} [string map {\\ {}} [$inst getName]]]} continue
    set load [lindex [lmap iterm [[[$inst findITerm {A_DOUT[0]}] getNet] getITerms] {
        expr {$iterm eq [$inst findITerm {A_DOUT[0]}] ? [continue] : $iterm}
    }] 0]
    set flop [$load getInst]
    lassign [$flop getLocation] x y
    $flop setLocation $x [expr {$y - [ord::microns_to_dbu 200.0]}]
    incr moved
}
if {$moved != 1} { error "window bank 0 not found" }
