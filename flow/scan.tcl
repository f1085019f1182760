# ============================================================================
# scan.tcl : buffer removal and scan flop replacement
# ============================================================================

source flow/config.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_verilog $run_dir/1_synth.v
link_design $top

foreach cell $dont_use { set_dont_use [get_lib_cells $cell] }

# ----------------------------------------------------------------------------
# Ties and buffers
# ----------------------------------------------------------------------------

# Synthesis buffers are removed, because the area script placed them for its
# delay model. Placement repair buffers again with real distances.
remove_buffers

# Each tie cell is shared by up to the kit's fanout limit of loads, taken in
# name order so that a tie serves the bits of one register. Every flop of the
# kit has a reset pin, which is tied high where the RTL has no reset, and one
# tie per load would add about 9,800 cells.
set block [ord::get_db_block]
set tie_count 0
foreach {cell pin} [concat $tie_low $tie_high] {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $pin] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads [list [[$iterm getInst] getName] $iterm] }
        }
        set loads [lsort -index 0 -dictionary $loads]
        for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
            incr tie_count
            set tie [odb::dbInst_create $block $master tie_share_$tie_count]
            set tie_net [odb::dbNet_create $block tie_share_net_$tie_count]
            [$tie findITerm $pin] connect $tie_net
            foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
puts "tie cells added for sharing: $tie_count"

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

# Replacement must come before the power grid, since scan_replace crashes on
# a database with special nets on IHP.
set_dft_config -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Checkpoint and area
# ----------------------------------------------------------------------------

# Scan flops and area
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}

# Report
set report [open $run_dir/reports/scan.rpt w]
puts $report [format "%-20s %12d" cells $cells]
puts $report [format "%-20s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-20s %12d" scan_flops $scan_flops]
close $report

write_db $run_dir/2_scan.odb
