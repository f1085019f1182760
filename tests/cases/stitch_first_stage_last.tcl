# ============================================================================
# stitch_first_stage_last.tcl : the clk_ddc chain made to end on a first stage
# ============================================================================

# flow/stitch.tcl sources this after ordering the chains and must then stop,
# since a chain that ends on a synchronizer's first stage fails the
# crossings check.
set ddc_chain [lindex $chains end]
set moved {}
foreach inst $ddc_chain {
    if {[first_stage $inst]} { set moved $inst; break }
}
if {$moved eq ""} { error "the clk_ddc chain holds no first stage" }
set ddc_chain [lsearch -all -inline -not -exact $ddc_chain $moved]
lappend ddc_chain $moved
lset chains end $ddc_chain
