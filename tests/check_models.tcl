# ============================================================================
# check_models.tcl : port slack of the models and of the block
# ============================================================================

set part    $::env(CHECK_PART)
set figures [open $::env(CHECK_FIGURES) w]

proc ns {seconds} { return [format %.5f [expr {$seconds * 1e9}]] }

proc worst {args} {
    set path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} { return "" }
    return $path
}

# Each compared pair is 'pin clock' from the wrapper's list
set handle [open $::env(CHECK_PAIRS)]
set pairs [split [string trim [read $handle]] \n]
close $handle

foreach library $::env(CHECK_CELL_LIBRARIES) { read_liberty $library }

# ----------------------------------------------------------------------------
# Wrapper with the models
# ----------------------------------------------------------------------------

# The macro sits between registers on every compared port. Wrapper clocks
# are ideal, so the macro's clock pins and the registers see the edge at
# the same time, and the macro keeps its own derates.
if {$part eq "wrapper"} {
    puts "reading models"
    read_liberty -max $::env(CHECK_LATE)
    read_liberty -min $::env(CHECK_EARLY)
    puts "models read"
    read_verilog $::env(CHECK_WRAPPER)
    link_design tsa_wrapper
    read_sdc $::env(CHECK_SDC)

    foreach pair $pairs {
        set delays [lassign $pair kind pin clock]
        if {$kind eq "input"} {
            set endpoint [get_pins u_tsa/$pin]
        } else {
            set endpoint [get_pins capture_[string map {[ _ ] _} $pin]/D]
        }
        foreach delay $delays {
            foreach edge {rise fall} {
                if {$kind eq "input"} {
                    set path [worst -${edge}_through $endpoint -to [get_clocks $clock] -path_delay $delay]
                } else {
                    set path [worst -${edge}_to $endpoint -path_delay $delay]
                }
                if {$path eq ""} { puts $figures "missing $kind $pin $clock $delay $edge"; continue }
                set slack [ns [$path slack]]
                set arrival [ns [$path data_arrival_time]]
                set required [ns [$path data_required_time]]
                if {$kind eq "input"} {
                    set condition [get_property $endpoint slew_${delay}_$edge]
                } else {
                    set condition [get_property [get_lib_pins $::env(CHECK_FLOP)/D] capacitance]
                }
                puts $figures "wrapper $kind $pin $clock $delay $edge $slack $arrival $required $condition"
            }
        }
    }
}

# Block slack of one port at both edges
proc block_slacks {kind pin clock delays} {
    global budget figures
    foreach delay $delays {
        foreach edge {rise fall} {
            if {![dict exists $budget $kind,$pin,$clock,$delay,$edge]} {
                puts $figures "absent $kind $pin $clock $delay $edge"
                continue
            }
            if {$kind eq "input"} {
                set path [worst -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $delay]
            } else {
                set path [worst -${edge}_to [get_ports $pin] -path_delay $delay]
            }
            if {$path eq ""} { puts $figures "missing $kind $pin $clock $delay $edge"; continue }
            puts $figures "block $kind $pin $clock $delay $edge [ns [$path slack]]"
        }
    }
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# The block is timed with its own constraints and derates, with each port's
# budget taken from the wrapper's arrival or required time.
if {$part eq "block"} {
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]

    set handle [open $::env(CHECK_CONTEXT)]
    set context [split [string trim [read $handle]] \n]
    close $handle
    foreach line $context {
        lassign $line -> kind pin clock delay edge slack arrival required condition
        dict set budget $kind,$pin,$clock,$delay,$edge [list $arrival $required $condition]
    }

    foreach pair $pairs {
        set delays [lassign $pair kind pin clock]
        set period [get_property [get_clocks $clock] period]
        foreach delay $delays {
            foreach edge {rise fall} {
                if {![dict exists $budget $kind,$pin,$clock,$delay,$edge]} continue
                lassign [dict get $budget $kind,$pin,$clock,$delay,$edge] arrival required condition
                if {$kind eq "input"} {
                    set_input_delay -$delay -$edge $arrival -clock $clock [get_ports $pin]
                    set_input_transition -$delay -$edge $condition [get_ports $pin]
                } else {
                    set external [expr {$delay eq "max" ? $period - $required : -$required}]
                    set_output_delay -$delay -$edge $external -clock $clock [get_ports $pin]
                    set_load $condition [get_ports $pin]
                }
            }
        }
    }

    # A port load set after the parasitics is timed wrongly until they are
    # read again.
    read_spef $::env(CHECK_SPEF)

    # A pin held by case analysis in the mode, but with checks of its own
    # in the model, is freed after the others are timed, as for the model.
    set freed [expr {[info exists ::env(CHECK_FREED)] ? $::env(CHECK_FREED) : ""}]
    foreach pass {held freed} {
        if {$pass eq "freed"} {
            foreach port $freed { unset_case_analysis [get_ports $port] }
        }
        foreach pair $pairs {
            set delays [lassign $pair kind pin clock]
            if {($pin in $freed) != ($pass eq "freed")} continue
            block_slacks $kind $pin $clock $delays
        }
    }
}

puts $figures "end"
close $figures
