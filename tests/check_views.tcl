# ============================================================================
# check_views.tcl : outline and pins of a routed revision
# ============================================================================

set run_dir $::env(RUN_DIR)
set stem    [expr {[info exists ::env(VIEWS_STEM)] ? $::env(VIEWS_STEM) : "6_final"}]
set figures [open $::env(CHECK_FIGURES) w]

read_db $run_dir/$stem.odb

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set block [ord::get_db_block]
set die [$block getDieArea]
puts $figures "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $figures [format "bterm %s %s %s %s %s %s %s" [$bterm getName] $kind \
                [[$shape getTechLayer] getName] \
                [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
    }
}

close $figures
