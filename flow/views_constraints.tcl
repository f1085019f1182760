# ============================================================================
# views_constraints.tcl : constraint files of a level's hand-off views
# ============================================================================

# Each level's constraints are constraints/STEM_func.sdc with
# STEM_func_scan.sdc, and STEM_shift.sdc. VIEWS_CONSTRAINTS names the stem:
# tsa for the base and final revision (the default), tsa_fast for the speed
# grade. A missing file stops the session.
proc mode_constraints {} {
    set stem [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "tsa"}]
    set sources [dict create \
        func  [list constraints/${stem}_func.sdc constraints/${stem}_func_scan.sdc] \
        shift [list constraints/${stem}_shift.sdc]]
    dict for {mode files} $sources {
        foreach file $files {
            if {![file exists $file]} { error "views: $mode constraints $file not found" }
        }
    }
    return $sources
}
