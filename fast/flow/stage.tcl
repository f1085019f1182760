# ============================================================================
# stage.tcl : base stage run with the speed grade's settings
# ============================================================================

# The base scripts read their settings and constraints by path. Each read of
# flow/config.tcl or flow/config_backend.tcl is followed by the speed grade's
# settings, and each constraint file is swapped for the speed grade's own, so
# the base script runs unchanged at 6.666 ns.
set settings_overlays [dict create \
    flow/config.tcl         fast/flow/settings.tcl \
    flow/config_backend.tcl fast/flow/settings.tcl]

set constraint_files [dict create \
    constraints/tsa_func.sdc      constraints/tsa_fast_func.sdc \
    constraints/tsa_func_scan.sdc constraints/tsa_fast_func_scan.sdc \
    constraints/tsa_shift.sdc     constraints/tsa_fast_shift.sdc]

rename source source_file
proc source {args} {
    set file [lindex $args end]
    uplevel 1 [list source_file {*}$args]
    if {[dict exists $::settings_overlays $file]} {
        uplevel #0 [list source_file [dict get $::settings_overlays $file]]
    }
}

# Yosys has no read_sdc, and synthesis reads no constraints.
if {[llength [info commands read_sdc]]} {
    rename read_sdc read_sdc_file
    proc read_sdc {args} {
        set file [lindex $args end]
        if {[dict exists $::constraint_files $file]} {
            set file [dict get $::constraint_files $file]
            puts "constraints: $file"
        } elseif {[string match constraints/tsa_* $file]
                  && $file ni [dict values $::constraint_files]} {
            error "constraints: $file has no speed grade copy"
        }
        uplevel 1 [list read_sdc_file {*}[lrange $args 0 end-1] $file]
    }
}

source $::env(STAGE_SCRIPT)
