# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source flow/mirroring.tcl
source flow/chains.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $run_dir/5_1_stitch.odb
read_constraints func
setup_rc

set block [ord::get_db_block]
proc plain {name} { return [string map {\\ {}} $name] }

# ----------------------------------------------------------------------------
# SRAM clocks aside
# ----------------------------------------------------------------------------

# The SRAM clock pins leave clk_core while the tree is built and return on
# taps of their own afterwards. The tree builder would balance them with the
# flops, and the read path needs them early.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {[[$iterm getNet] getName] ne "clk_core"} {
        error "[plain [$inst getName]]/A_CLK is on [[$iterm getNet] getName], not clk_core"
    }
    $iterm disconnect
    lappend srams $inst
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf                        $cts_root_buffer \
    -buf_list                        $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size            $cts_cluster_size \
    -sink_clustering_max_diameter    $cts_cluster_um \
    -distance_between_buffers        $cts_buffer_um \
    -apply_ndr                       none \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Fanout of the trees
# ----------------------------------------------------------------------------

# On a small gated tree the builder can hang every leaf buffer on the root,
# beyond the kit's fanout limit of 8 (16 under each bank gate of a 16-word
# banked line). Such loads are split by position among new buffers of the
# root's master, and placement below legalizes them.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue

    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        lappend loads [list [lindex [$iterm getAvgXY] 1] $pin]
    }
    set count [llength $loads]
    if {$count <= $cts_cluster_size} continue

    set groups [expr {($count + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        insert_buffer -buffer_cell [[$inst getMaster] getName] \
            -load_pins [get_pins [lmap entry $members {lindex $entry 1}]] \
            -buffer_name clkbuf_split -net_name clknet_split
    }
    puts "[plain [$inst getName]]: $count loads split over $groups buffers"
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The tap for each SRAM lies a few levels up the tree from the clock of its
# read-data flops, so its clock leads theirs by those levels.
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [expr {[string match sg13g2_*gcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        return [[$inst findITerm $input] getNet]
    }
    return $net
}

# Repair may have put wire buffers between a read-data pin and its flop.
proc flop_behind {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} { return $inst }
        if {[string match sg13g2_buf_* $master]} {
            set found [flop_behind [[$inst findITerm X] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc read_flop {sram} {
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set flop [flop_behind [$iterm getNet]]
        if {$flop ne ""} { return $flop }
    }
    error "no read-data bit of [plain [$sram getName]] reaches a flop through buffers alone"
}

# One tap buffer per SRAM
set tap_master [[ord::get_db] findMaster [lindex $cts_buffers 1]]
foreach sram $srams {
    set net [[[read_flop $sram] findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_level} {incr level} { set net [tree_parent $net] }

    set name [string map {/ _ . _ [ {} ] {}} [plain [$sram getName]]]
    set buffer [odb::dbInst_create $block $tap_master clock_tap_buffer_$name]
    set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$driver ne ""} {
        $buffer setLocation {*}[$driver getLocation]
    } else {
        $buffer setLocation {*}[lrange [[$sram findITerm A_CLK] getAvgXY] 1 2]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set tap_net [odb::dbNet_create $block clock_tap_$name]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    [$sram findITerm A_CLK] connect $tap_net
    puts "[plain [$sram getName]] clocked from [$net getName]"
}

global_connect
detailed_placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

summary tree

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin

remove_rebuffer_chains {estimate_parasitics -placement} -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
summary setup

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement

# The SRAM inputs keep a larger hold margin at the fast corner. Each input
# under it gets a delay cell in front, for a few rounds.
proc sram_hold_repair {} {
    global sram_hold_margin sram_hold_cell sram_hold_rounds
    set sram_cells [get_cells -of_objects [get_pins */A_CLK]]
    set inserted 0
    for {set round 0} {$round <= $sram_hold_rounds} {incr round} {
        estimate_parasitics -placement
        set short {}
        foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
            set paths [find_timing_paths -to $pin -path_delay min -scenes fast]
            if {![llength $paths]} continue
            if {[get_property [lindex $paths 0] slack] < $sram_hold_margin} { lappend short $pin }
        }
        puts "SRAM hold round $round: [llength $short] inputs under $sram_hold_margin ns"
        if {![llength $short] || $round == $sram_hold_rounds} break
        foreach pin $short {
            insert_buffer -buffer_cell $sram_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name sram_hold_$inserted -net_name sram_hold_net_$inserted
            incr inserted
        }
        detailed_placement
    }
    puts "SRAM hold delay cells: $inserted"
}
sram_hold_repair
mirror_cells cts
check_placement -verbose -report_file_name $run_dir/reports/check_placement_cts.rpt
global_connect
estimate_parasitics -placement
summary hold

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing $run_dir/reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count $report_paths \
    -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count $report_paths \
    -fields {slew capacitance fanout} -digits 3 >> $timing
report_clock_skew -setup -scenes slow -digits 3 > $run_dir/reports/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 3 >> $run_dir/reports/cts_skew.rpt

report_clock_latency -scenes slow -digits 3 >> $run_dir/reports/cts_skew.rpt

# SRAM read paths with both clock arrivals shown.
set sram_cells [get_cells -of_objects [get_pins */A_CLK]]
report_checks -path_delay max -scenes slow -from $sram_cells -group_path_count 6 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $run_dir/reports/cts_sram.rpt
set sram_slack [get_property [lindex [find_timing_paths -path_delay max -from $sram_cells] 0] slack]

# Summary
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $run_dir/reports/cts.rpt w]
puts $summary [format "%-22s %12.3f" wns_ns [slack slow max]]
puts $summary [format "%-22s %12.3f" tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]]
puts $summary [format "%-22s %12.3f" hold_wns_ns [slack fast min]]
puts $summary [format "%-22s %12.3f" hold_wns_slow_ns [slack slow min]]
puts $summary [format "%-22s %12.3f" sram_read_slack_ns $sram_slack]
puts $summary [format "%-22s %12d" cells $cells]
puts $summary [format "%-22s %12.1f" cell_area_um2 $cell_area]
close $summary
puts [exec cat $run_dir/reports/cts.rpt]

write_db $run_dir/5_2_cts.odb
