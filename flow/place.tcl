# ============================================================================
# place.tcl : global and detailed placement with a timing report
# ============================================================================

source flow/config.tcl
source flow/mirroring.tcl
source flow/chains.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_db $run_dir/4_grid.odb

# A constraint that names nothing stops the run, since it would leave its
# paths unconstrained or wrongly bounded.
utl::teeStringBegin
read_sdc $func_sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "$func_sdc: $line"
}

source $platform_dir/setRC.tcl
if {$rc_overlay ne ""} { source $rc_overlay }
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_signal_layer-$max_signal_layer
foreach cell $dont_use { set_dont_use [get_lib_cells $cell] }

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each read-data bit of an SRAM goes straight into a flop at the macro's pin
# edge, because about 1.2 ns are left after the SRAM's clock-to-output. The
# capture flops are placed under their pins on the first two rows outside the
# halo, staggered because a flop is wider than the pin pitch, and are held
# there through placement. A read-data bit that reaches anything but a flop's
# D pin stops the run.
proc capture_rows {sram} {
    global halo
    set block [ord::get_db_block]
    set bbox [$sram getBBox]
    set halo_dbu [ord::microns_to_dbu $halo]
    set below [expr {[$sram getOrient] eq "R0"}]
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax]} continue
        if {($below && [$box yMax] <= [$bbox yMin] - $halo_dbu)
            || (!$below && [$box yMin] >= [$bbox yMax] + $halo_dbu)} {
            lappend levels [list [$box yMin] [$row getOrient]]
        }
    }
    set levels [lsort -unique -integer -index 0 $levels]
    if {$below} { set levels [lreverse $levels] }
    if {[llength $levels] < 2} { error "no two rows beside the pin edge of [$sram getName]" }
    return [lrange $levels 0 1]
}

proc place_capture_flops {} {
    global site_width
    set block [ord::get_db_block]
    set site_dbu [ord::microns_to_dbu $site_width]
    set placed {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set flops {}
        foreach iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok pin_x pin_y
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                set flop [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                    error "[$iterm getNet] reaches [[$flop getMaster] getName] [$flop getName]/[[$load getMTerm] getName], not a flop's D"
                }
                lappend flops [list $pin_x $flop]
            }
        }
        set rows [capture_rows $sram]
        set index 0
        foreach entry [lsort -integer -index 0 $flops] {
            lassign $entry pin_x flop
            set width [[$flop getMaster] getWidth]
            set x [expr {(($pin_x - $width / 2) / $site_dbu) * $site_dbu}]
            lassign [lindex $rows [expr {$index % 2}]] row_y orient
            $flop setOrient $orient
            $flop setLocation $x $row_y
            $flop setPlacementStatus FIRM
            lappend placed $flop
            incr index
        }
        puts "[$sram getName]: [llength $flops] capture flops at the pin edge"
    }
    return $placed
}

set capture_flops [place_capture_flops]

# Every switching port gets its own buffer beside the pin. scan_en and
# test_mode are constant in both modes and keep none.
buffer_ports

set placement_options [list -density $place_density]
if {$timing_driven} { lappend placement_options -timing_driven }
global_placement {*}$placement_options

# ----------------------------------------------------------------------------
# Design repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair here gives the placement report real buffering on the long
# control nets. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup

remove_rebuffer_chains {estimate_parasitics -placement}
detailed_placement
mirror_cells place

# The capture flops are free again for the clock tree's legalisation.
foreach flop $capture_flops { $flop setPlacementStatus PLACED }
check_placement -verbose -report_file_name $run_dir/reports/check_placement.rpt

# New buffers need their supply pins joined.
global_connect

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing $run_dir/reports/place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count $report_paths \
    -fields {slew capacitance fanout} -digits 3 >> $timing

# The running-maximum compare and update in u_peak must keep its margin for
# the final revision's exclusion test.
if {![llength [get_pins -quiet $compare_pattern]]} {
    error "compare pattern $compare_pattern names no pin"
}
report_checks -path_delay max -to [get_pins $compare_pattern] \
    -fields {slew capacitance fanout} -digits 3 > $run_dir/reports/place_compare.rpt

# Summary
set summary [open $run_dir/reports/place.rpt w]
puts $summary [format "%-22s %12.3f" wns_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-22s %12.3f" tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-22s %12.3f" hold_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set compare_slack [get_property [lindex [find_timing_paths -path_delay max \
    -to [get_pins $compare_pattern]] 0] slack]
puts $summary [format "%-22s %12.3f" compare_slack_ns $compare_slack]
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary [format "%-22s %12d" cells $cells]
puts $summary [format "%-22s %12.1f" cell_area_um2 $cell_area]
close $summary

write_db $run_dir/5_place.odb
