# ============================================================================
# check_views.tcl : port timing of the block and of its Liberty view
# ============================================================================

set run_dir $::env(RUN_DIR)
set name    $::env(VIEWS_NAME)
set stem    [expr {[info exists ::env(VIEWS_STEM)] ? $::env(VIEWS_STEM) : "6_final"}]
set corner  $::env(CORNER)
set part    $::env(CHECK_PART)
set liberty $::env(CHECK_LIBERTY)
set views   $run_dir/views
set figures [open $::env(CHECK_FIGURES) w]

# Each figure is the one that write_timing_model takes from a path. For an
# input it is the delay from the port less the capture clock's latency plus
# the check for setup, or the latency less the delay plus the check for
# hold. For an output it is the arrival after the launching edge, at both
# extremes. Paths launched by the other clock are left out, because their
# edges are not at zero.
proc port_figures {label} {
    global figures
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side \
                              -group_path_count 50 -endpoint_path_count 8]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 8]
            }
            set found {}
            foreach end $ends {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                set clock_name [get_name $clock]
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                set launch [get_property $end startpoint_clock]
                if {$launch ni {"" NULL} && [get_name $launch] ne $clock_name} continue
                if {$direction eq "input"} {
                    set start [get_property [lindex [get_property $end points] 0] arrival]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set check [sta::time_sta_ui [$end margin]]
                    set delay [expr {$arrival - $start}]
                    set kind [expr {$side eq "max" ? "setup" : "hold"}]
                    set figure [expr {$side eq "max" ? $delay - $latency + $check : $latency - $delay + $check}]
                } else {
                    if {$launch in {"" NULL}} continue
                    set kind $side
                    set figure $arrival
                }
                if {![dict exists $found $clock_name]
                    || ($direction eq "output" && $side eq "min" ? $figure < [dict get $found $clock_name]
                                                                 : $figure > [dict get $found $clock_name])} {
                    dict set found $clock_name $figure
                }
            }
            dict for {clock_name figure} $found {
                puts $figures [format "timing %s %s %s %s %s %.4f" $label $direction $port_name $kind $clock_name $figure]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

if {$part eq "block"} {
    source flow/config.tcl
    source flow/config_backend.tcl
    foreach library $::env(CHECK_CELL_LIBRARIES) { read_liberty $library }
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

    read_spef $views/${name}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $views/${name}_func_views.sdc

    # Compare the model with the block timed without derates, because the
    # model leaves the constraints' derates aside. The derated figures show
    # what the chip must add to the model's arcs.
    port_figures derated
    unset_timing_derate
    port_figures plain
}

# ----------------------------------------------------------------------------
# Liberty view, as the chip's STA reads it
# ----------------------------------------------------------------------------

# The macro stands alone in a wrapper with the block's ports. Clocks are
# propagated, because with ideal clocks the timer takes the macro's clock
# tree path out of its clock-to-output arcs. The inputs have no driving
# cell, because the model's checks already hold the constraints' driver.
if {$part eq "model"} {
    foreach library $::env(CHECK_CELL_LIBRARIES) { read_liberty $library }
    read_liberty $liberty
    set cells [get_lib_cells -quiet ${name}_$corner/$::env(CHECK_TOP)]
    puts $figures "liberty [llength $cells]"
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_TOP)_chip

    set handle [open $views/${name}_func.sdc]
    foreach line [split [read $handle] \n] {
        if {[string match "create_clock *" $line]} { eval $line }
    }
    close $handle
    set_propagated_clock [all_clocks]
    set_load 0.010 [all_outputs]
    foreach clock [all_clocks] {
        set_input_delay  0 -clock $clock -add_delay [all_inputs -no_clocks]
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    port_figures plain
}

close $figures
