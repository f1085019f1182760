# ============================================================================
# chains.tcl : removal of chained rebuffer cells
# ============================================================================

# Setup repair can string chains of rebuffer cells along a path and then
# give up on them. The chains go, and a second round without the buffer move
# sizes and clones instead. refresh is the script that estimates the
# parasitics again, and the other arguments go to repair_timing.
proc remove_rebuffer_chains {refresh args} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
    puts "removing [llength $chained] chained rebuffer cells"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        uplevel 1 $refresh
        repair_timing -setup {*}$args -sequence "unbuffer,sizeup,swap,clone,split"
    }
}
