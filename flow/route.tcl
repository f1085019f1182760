# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source flow/mirroring.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $run_dir/5_3_hold.odb
set ::clock_tree_built 1
read_constraints func
setup_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM inputs shared between banks
# ----------------------------------------------------------------------------

# A net into the inputs of more than one SRAM gets a buffer at each SRAM's
# pins, which then drives that SRAM alone. In route-6 one buffer drove the
# same data bit of window banks 1 and 3 over about 600 um of wire, and the
# pins came 7% over their slew limit at sign-off with no violation in the
# global-route estimate. Nets from tie cells are left as they are.
set sram_split_buffer sg13g2_buf_4

proc split_sram_nets {buffer_cell} {
    set sram_cells [get_cells -of_objects [get_pins */A_CLK]]
    set nets [dict create]
    set groups [dict create]
    foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        dict set nets $net_name $net
        dict lappend groups $net_name [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set inserted 0
    dict for {net_name entries} $groups {
        set by_cell [dict create]
        foreach {cell pin} $entries { dict lappend by_cell $cell $pin }
        if {[dict size $by_cell] < 2} continue
        set net [dict get $nets $net_name]
        set tied 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
        }
        if {$tied} continue
        dict for {cell pins} $by_cell {
            set xs 0.0; set ys 0.0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
                set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]
            }
            set n [llength $pins]
            set x [ord::dbu_to_microns [expr {round($xs / $n)}]]
            set y [ord::dbu_to_microns [expr {round($ys / $n)}]]
            insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
                -buffer_name sram_split_$inserted -net_name sram_split_net_$inserted
            incr inserted
        }
    }
    return $inserted
}

puts "buffers at SRAM inputs shared between banks: [split_sram_nets $sram_split_buffer]"

# ----------------------------------------------------------------------------
# Diodes at the SRAMs
# ----------------------------------------------------------------------------

# Each net into an SRAM input gets a diode beside the pin, and each gate
# that an SRAM drives gets one beside it, so that the long nets at the SRAM
# edges do not rest on antenna repair alone. Legalisation then finds them a
# site nearby.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set bbox [$sram getBBox]
    set halo_dbu [ord::microns_to_dbu $halo]
    set row_dbu [ord::microns_to_dbu $row_height]
    set edge_y [expr {[$sram getOrient] eq "R0" ? [$bbox yMin] - $halo_dbu - 3 * $row_dbu
                                                  : [$bbox yMax] + $halo_dbu + 2 * $row_dbu}]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {[$iterm isInputSignal]} {
            add_diode $net $x $edge_y
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] load_x load_y
            add_diode $net $load_x $load_y
        }
    }
}
puts "diodes at SRAM inputs and at the gates that SRAMs drive: $diode_count"
detailed_placement
mirror_cells route
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access, so their capacity is cut the most.
# Less crowding there shortens detailed routing by more than half.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route stops on any overflow that its iterations leave. The database
# is then kept for the congestion picture beside the router's report.
proc route_globally {} {
    if {[catch {global_route -congestion_report_file $::run_dir/reports/congestion.rpt \
                    -congestion_iterations 100 -verbose} message]} {
        write_db $::run_dir/5_4_grt_failed.odb
        error "global route: $message"
    }
}

route_globally
estimate_parasitics -global_routing
summary global

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------

# Repair runs again on the router's wires, which are longer than those of
# the placement estimate. The design is then routed afresh, because the
# incremental router stopped on a corrupt edge count (GRT-0229, usage 65534)
# once the repaired cells were legalized. A full global route takes under a
# minute here.
#
# Setup is repaired without the tree stage's margin, because the global-route
# estimate reads about 0.6 ns worse than extraction. In route-4 it read
# -0.407 ns after this repair against +0.180 ns extracted. The round only
# sizes, swaps and clones, because buffering on that estimate strings chains
# of rebuffer cells, and their removal with the global routes loaded crashes
# (GlobalRouter::removeNet).
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
global_connect
route_globally
estimate_parasitics -global_routing
summary repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $run_dir/reports/check_placement_route.rpt
global_connect
check_antennas -report_file $run_dir/reports/antenna_global.rpt
write_db $run_dir/5_4_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $run_dir/reports/route_drc.rpt
detailed_route \
    -output_drc          $drc_report \
    -droute_end_iter     $route_iterations \
    -drc_report_iter_step 10 \
    -verbose             1

# Diodes added after detailed routing need their nets routed again.
set rounds 0
while {[check_antennas -report_file $run_dir/reports/antenna_route.rpt] && $rounds < $antenna_rounds} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    incr rounds
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

# Router violations. The report is written even when it is empty.
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# Summary
set summary [open $run_dir/reports/route.rpt w]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_rounds $rounds]
close $summary
puts [exec cat $run_dir/reports/route.rpt]

write_db $run_dir/5_4_route.odb
