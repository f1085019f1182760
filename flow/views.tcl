# ============================================================================
# views.tcl : hand-off views of a routed revision, one corner
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source flow/extraction.tcl
source flow/views_constraints.tcl
set run_dir $::env(RUN_DIR)
set name    $::env(VIEWS_NAME)
set corner  $::env(CORNER)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stem    [expr {[info exists ::env(VIEWS_STEM)] ? $::env(VIEWS_STEM) : "6_final"}]
set views   $run_dir/views
file mkdir $views

# One corner a session, because with several loaded write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the chip.
foreach library [dict get $corner_libraries $corner] { read_liberty $library }
read_db $run_dir/$stem.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction with the nominal rules serves every corner, as at sign-off.
# The slow and fast files differ from it only in their capacitance unit.
if {$corner eq "typ"} {
    set_cut_resistances $tech_lef
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $signoff_rules
    write_spef $views/${name}_typ.spef
    write_scaled_spef $views/${name}_typ.spef $views/$name
}

read_spef $views/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's constraints of the mode, as a run-time copy without a driving
# cell on the clock ports. write_timing_model counts that cell into every
# arc, and the chip drives the clock ports with its own tree.
set sources [mode_constraints]
set constraints ""
foreach file [dict get $sources $mode] {
    set handle [open $file]
    append constraints [read $handle] \n
    close $handle
}
set drivers [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints \
                 {\1[all_inputs -no_clocks]} constraints]
if {$drivers != 1} { error "$mode constraints: $drivers driving cell lines, expected 1" }
set runtime_sdc $views/${name}_${mode}_views.sdc
set handle [open $runtime_sdc w]
puts -nonewline $handle $constraints
close $handle

# A constraint that names nothing stops the session, as in the flow.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $runtime_sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "$runtime_sdc: $line"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The mode's SDC as the chip reads it, with the reference registers chosen
# at the slow corner.
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/${name}_$mode.sdc
}

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    # Files are copied by content, because the run folder may hold links to
    # another run's files.
    exec cp --dereference $run_dir/$stem.v $views/$name.v
    exec cp --dereference $run_dir/$stem.gds $views/$name.gds
}
