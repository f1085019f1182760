# ============================================================================
# repair.tcl : timing and limit repair on the routed database
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
set run_dir $::env(RUN_DIR)
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
file mkdir $run_dir/reports $run_dir/logs

# Extraction rewrites every net's wire and drops the router's patches, so it
# runs in a session of its own on a written database, as in sign-off.
proc extract {database prefix} {
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $prefix
    set log $::run_dir/logs/[file tail $prefix]_extract.log
    if {[catch {exec openroad -no_init -exit eco/flow/extract.tcl > $log 2>@1}]} {
        error "extraction of $database failed, see $log"
    }
}

# Worst slew and load as headroom in percent of the limit, the drivers over
# their fanout limit, and the drivers that are over only by their antenna
# diodes. Sign-off counts no diode as a load.
proc limits {} {
    utl::teeStringBegin
    report_check_types -max_fanout -violators -no_line_splits
    set text [utl::teeStringEnd]
    set over {}
    set diode_only {}
    foreach {-> pin limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s+-?\d+ \(VIOLATED\)} $text] {
        set loads 0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] ne $::antenna_cell} { incr loads }
        }
        if {$loads > $limit} {
            lappend over "$pin $loads"
        } else {
            lappend diode_only $pin
        }
    }
    return [list [expr {100.0 * [sta::max_slew_check_slack_limit]}] \
                 [expr {100.0 * [sta::max_capacitance_check_slack_limit]}] $over $diode_only]
}

# Drivers of the pins over their slew limit, on the parasitics read
proc slew_drivers {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -no_line_splits
    set text [utl::teeStringEnd]
    set drivers {}
    foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name $driver]
        }
    }
    return [lsort -unique $drivers]
}

# The next drive strength of a cell of the library, such as sg13g2_buf_4
# for sg13g2_buf_2, or an empty string
proc larger_cell {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base strength]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $strength} continue
        set cells [get_lib_cells -quiet */${base}_$next]
        if {[llength $cells]} { return [get_name [lindex $cells 0]] }
    }
    return ""
}

# A net is routed again when its pins change, or when a cell on it is
# moved, turned or resized.
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]\
                      [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# One summary line
proc figure {handle name format value} {
    puts $handle [format "%-26s $format" $name $value]
}

# ----------------------------------------------------------------------------
# Timing as sign-off reads it
# ----------------------------------------------------------------------------

source flow/corners.tcl
extract $run_dir/6_final.odb $run_dir/6_final
read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
setup_rc
set block [ord::get_db_block]
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final_fast.spef

# Repair triggers
summary extracted
set setup_before [slack slow max]
set hold_before  [slack fast min]
lassign [limits] slew_before load_before fanout_before diode_only

set reasons {}
if {$setup_before < $eco_setup_margin} { lappend reasons "setup [format %.3f $setup_before] ns" }
if {$hold_before < $eco_hold_margin}   { lappend reasons "hold [format %.3f $hold_before] ns" }
if {$slew_before < $eco_electrical_margin} { lappend reasons "slew headroom [format %.1f $slew_before]%" }
if {$load_before < $eco_electrical_margin} { lappend reasons "load headroom [format %.1f $load_before]%" }
if {[llength $fanout_before]} { lappend reasons "fanout [lindex $fanout_before 0]" }
puts "repair: [expr {[llength $reasons] ? [join $reasons {, }] : {none needed}}]"

# Counts for the summary
set added 0
set resized 0
set removed 0
set diodes 0
set rerouted 0
set rounds 0
set held_routes {}
set problems {}

# A repair round is judged on the extraction of the database it wrote. The
# estimates of the edited nets can be optimistic, so a round that leaves a
# sign-off limit unmet on its extraction is followed by another, up to
# eco_rounds rounds in all. A round's setup margin adds what the last
# round's estimate of the worst slack exceeded its extraction by.
set eco_rounds 5
set setup_margin $eco_setup_margin
set eco_round 0
set unbuffer_next {}
set unbuffered 0
set repair_reasons $reasons
set slew_now $slew_before
set load_now $load_before
set fanout_now $fanout_before

while {[llength $repair_reasons]} {
    incr eco_round
    puts "repair round $eco_round: [join $repair_reasons {, }]"
    set added_before $added

    # ------------------------------------------------------------------------
    # Cells and nets before repair
    # ------------------------------------------------------------------------

    remove_fillers

    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    # Pins of every net, to find the nets to route again
    set net_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set net_pins [$net getName] [pin_list $net] }
    }

    # Buffers that the last round's setup repair could not take out
    # (RSZ-0074, below) are removed here by the plain command, which reads
    # no route, before the global routes are loaded. The nets that take
    # their loads lose their wires, and are routed again in this round.
    set merged {}
    if {[llength $unbuffer_next]} {
        foreach name $unbuffer_next {
            set cell [get_cells $name]
            lappend merged [get_full_name [get_nets -of_objects \
                [get_pins -of_objects $cell -filter "direction == input"]]]
        }
        # The removal estimates the merged net's wire. The last round's
        # global routes are still loaded and cannot serve a net whose pins
        # change (GRT-0703), so the estimate is taken from the placement.
        est::set_parasitics_src placement
        remove_buffers [get_cells $unbuffer_next]
        puts "removed buffers: [join $unbuffer_next {, }]"
        incr unbuffered [llength $unbuffer_next]
        set unbuffer_next {}
        foreach name $merged {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }

    # Incremental global route
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # The incremental router takes a net as changed when a pin leaves or
    # joins it, so one load of each merged net is taken off and put back.
    foreach name $merged {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    # Design repair counts antenna diodes as fanout. Nets over their limit
    # only by their diodes are held, because a buffer there can take gates
    # away from the diodes that protect them.
    if {$slew_now < $eco_electrical_margin || $load_now < $eco_electrical_margin
        || [llength $fanout_now]} {
        set held {}
        if {[llength $diode_only]} { set held [get_nets -of_objects [get_pins $diode_only]] }
        if {[llength $held]} { set_dont_touch $held }
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
        if {[llength $held]} { unset_dont_touch $held }

        # repair_design reads no wire of a routed net (EST-0027) and can
        # leave a slew over its limit on the extracted wire. The driver of
        # each pin still over is sized up, one drive strength a round.
        for {set round 0} {$round < 3} {incr round} {
            set drivers [slew_drivers]
            if {![llength $drivers]} break
            foreach driver $drivers {
                set inst [get_cells -of_objects $driver]
                set master [get_property $inst ref_name]
                set larger [larger_cell $master]
                if {$larger eq ""} {
                    puts "no larger cell than $master for [get_full_name $inst]"
                    continue
                }
                puts "slew: [get_full_name $inst] $master -> $larger"
                replace_cell $inst $larger
            }
        }
    }

    # Setup is mended by sizing, pin swaps and buffer removal alone. The
    # global routes that the incremental router takes from the database do
    # not join every net's pins, and rebuffering stopped on one (RSZ-0074 on
    # _22699_). The edited nets carry no parasitics until they are extracted
    # again, and the margins stand in for their wires.
    #
    # Sizing stops in the same way where the router's tree of a net does not
    # reach all its loads: a fresh global route of the whole block gave the
    # same tree. Such a net and its driver are held through the setup and
    # hold repairs, and the setup repair starts again. What the stopped
    # repair had done by then, such as pin swaps, stays and is routed.
    set route_holds 20
    set held_nets {}
    set held_cells {}
    for {set attempt 0} {$attempt <= $route_holds} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {repair_timing -setup -setup_margin $setup_margin \
                               -skip_buffering -skip_gate_cloning} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == $route_holds
            || ![regexp {RSZ-0074\] .* for pin '(\S+)' and net '(\S+)'} $text -> pin net]} {
            error "setup repair: $message"
        }
        puts "setup repair: net $net and its driver held, its route tree misses loads (RSZ-0074)"
        # Buffers on the net that feed a path short of the margin are what
        # buffer removal would take out. The next round removes them.
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {![string match *_buf_* [get_property $cell ref_name]]} continue
            set out [get_pins -of_objects $cell -filter "direction == output"]
            if {[get_property $out slack_max] < $setup_margin} {
                lappend unbuffer_next [get_full_name $cell]
            }
        }
        lappend held_routes $net
        lappend held_nets $net
        lappend held_cells [get_cells -of_objects [get_pins $pin]]
        set_dont_touch [get_nets $net]
        set_dont_touch [lindex $held_cells end]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_pct
    foreach net $held_nets { unset_dont_touch [get_nets $net] }
    foreach cell $held_cells { unset_dont_touch $cell }
    set setup_estimate [slack slow max]
    puts "setup margin [format %.3f $setup_margin] ns, estimate after repair [format %.3f $setup_estimate] ns"

    # ------------------------------------------------------------------------
    # Legalisation of new and resized cells
    # ------------------------------------------------------------------------

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    incr removed [expr {[dict size $masters] - ([llength [$block getInsts]] - ($added - $added_before))}]
    puts "cells added $added, resized $resized, removed $removed"

    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose -report_file_name $run_dir/reports/check_placement_eco.rpt
    global_connect

    # ------------------------------------------------------------------------
    # Routing
    # ------------------------------------------------------------------------

    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [pin_list $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "nets to route again: $rerouted"

    global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_eco.rpt

    set drc_report $run_dir/reports/eco_drc.rpt
    detailed_route \
        -output_drc          $drc_report \
        -droute_end_iter     $route_iterations \
        -drc_report_iter_step 10 \
        -verbose             1

    # Rerouted nets can break the antenna rule again.
    set antenna_round 0
    while {[check_antennas -report_file $run_dir/reports/antenna_eco.rpt] && $antenna_round < $antenna_rounds} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        global_connect
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
        incr antenna_round
        incr rounds
    }

    # Router violations and new diodes
    set handle [open $drc_report]
    set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle

    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] eq $antenna_cell} { incr diodes }
    }

    # ------------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------------

    filler_placement $fill_cells
    check_placement -verbose -report_file_name $run_dir/reports/check_placement_eco_fill.rpt
    global_connect

    # ------------------------------------------------------------------------
    # The round's database and its extraction
    # ------------------------------------------------------------------------

    write_db $run_dir/6_1_eco.odb
    extract $run_dir/6_1_eco.odb $run_dir/6_1_eco
    read_spef -corner slow $run_dir/6_1_eco_slow.spef
    read_spef -corner fast $run_dir/6_1_eco_fast.spef
    summary "round $eco_round"

    set repair_reasons {}
    if {$eco_round < $eco_rounds} {
        set setup_now [slack slow max]
        set setup_margin [expr {$eco_setup_margin + max(0.0, $setup_estimate - $setup_now)}]
        set hold_now  [slack fast min]
        lassign [limits] slew_now load_now fanout_now diode_only
        if {$setup_now < 0 || [llength $unbuffer_next]} {
            lappend repair_reasons "setup [format %.3f $setup_now] ns"
        }
        if {$hold_now < 0}  { lappend repair_reasons "hold [format %.3f $hold_now] ns" }
        if {$slew_now < 0}  { lappend repair_reasons "slew headroom [format %.1f $slew_now]%" }
        if {$load_now < 0}  { lappend repair_reasons "load headroom [format %.1f $load_now]%" }
        if {[llength $fanout_now]} { lappend repair_reasons "fanout [lindex $fanout_now 0]" }
    }
}

if {!$eco_round} {
    # Router violations from the route stage
    set handle [open $run_dir/reports/route.rpt]
    regexp -line {^router_violations\s+(\d+)} [read $handle] -> router_violations
    close $handle
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $run_dir/reports/eco_grid_$net.rpt} result]} {
        lappend problems "check_power_grid $net: $result"
    }
}
set antennas [check_antennas -report_file $run_dir/reports/antenna_eco_final.rpt]
if {$antennas} { lappend problems "$antennas nets break the antenna rule" }
if {$router_violations} { lappend problems "$router_violations router violations" }

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

# A repaired database was written by its last round. An unrepaired one is
# copied as it was read. The copy keeps the source's time, so it is
# touched, or make would take it as stale.
if {!$eco_round} {
    file copy -force $run_dir/6_final.odb $run_dir/6_1_eco.odb
    file mtime $run_dir/6_1_eco.odb [clock seconds]
}
write_def $run_dir/6_1_eco.def
write_verilog -remove_cells $fill_cells $run_dir/6_1_eco.v

set handle [open $run_dir/6_1_eco.stream.json w]
puts $handle [format {{"top": "%s", "def": "%s", "gds_out": "%s", "layer_map": "%s", "layer_properties": "%s", "lef": ["%s"], "gds": ["%s"]}} \
    $top [file normalize $run_dir/6_1_eco.def] [file normalize $run_dir/6_1_eco.gds] \
    $layer_map $platform_dir/sg13g2.lyp \
    [join [list $tech_lef $cell_lef $sram_lef] {", "}] \
    [join [list $cell_gds $sram_gds] {", "}]]
close $handle

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

# The last round's extraction is loaded already.
if {!$eco_round} {
    foreach corner {nominal slow fast} {
        file copy -force $run_dir/6_final_$corner.spef $run_dir/6_1_eco_$corner.spef
    }
}
summary final
set setup_after [slack slow max]
set hold_after  [slack fast min]
lassign [limits] slew_after load_after fanout_after

# Verdict
if {$setup_after < 0} { lappend problems "setup [format %.3f $setup_after] ns at the slow corner" }
if {$hold_after < 0}  { lappend problems "hold [format %.3f $hold_after] ns at the fast corner" }
if {$slew_after < 0}  { lappend problems "a slew [format %.1f [expr {-$slew_after}]]% over its limit" }
if {$load_after < 0}  { lappend problems "a load [format %.1f [expr {-$load_after}]]% over its limit" }
foreach driver $fanout_after { lappend problems "fanout over its limit at [lindex $driver 0] ([lindex $driver 1])" }

# Reports
report_checks -path_delay max -scenes slow -group_path_count $report_paths \
    -fields {slew capacitance fanout} -digits 3 > $run_dir/reports/eco_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_paths \
    -digits 3 >> $run_dir/reports/eco_timing.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $run_dir/reports/eco.rpt w]
figure $summary repaired                 %12s   [expr {$eco_round ? "yes" : "no"}]
figure $summary repair_rounds            %12d   $eco_round
figure $summary setup_before_ns          %12.3f $setup_before
figure $summary setup_after_ns           %12.3f $setup_after
figure $summary hold_before_ns           %12.3f $hold_before
figure $summary hold_after_ns            %12.3f $hold_after
figure $summary slew_headroom_before_pct %12.1f $slew_before
figure $summary slew_headroom_after_pct  %12.1f $slew_after
figure $summary load_headroom_before_pct %12.1f $load_before
figure $summary load_headroom_after_pct  %12.1f $load_after
figure $summary fanout_over_before       %12d   [llength $fanout_before]
figure $summary fanout_over_after        %12d   [llength $fanout_after]
figure $summary cells_added              %12d   $added
figure $summary cells_resized            %12d   $resized
figure $summary cells_removed            %12d   $removed
figure $summary diodes_added             %12d   $diodes
figure $summary nets_rerouted            %12d   $rerouted
figure $summary nets_held_rsz0074        %12d   [llength $held_routes]
figure $summary buffers_removed_rsz0074  %12d   $unbuffered
figure $summary router_violations        %12d   $router_violations
figure $summary antenna_rounds           %12d   $rounds
figure $summary antenna_nets             %12d   $antennas
foreach reason $reasons { puts $summary "reason: $reason" }
foreach problem $problems { puts $summary "problem: $problem" }
close $summary
puts [exec cat $run_dir/reports/eco.rpt]
