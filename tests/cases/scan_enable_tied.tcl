# ============================================================================
# scan_enable_tied.tcl : one flop's scan enable moved to a tie-low cell
# ============================================================================

set block [ord::get_db_block]
# Names in the database escape the slash and the brackets.
set flop NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_sample_fifo/s_axis_tready$_DFF_PN0_}} { set flop $inst }
}
if {$flop eq "NULL"} { error "case flop not found" }

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
set net [odb::dbNet_create $block case_tie_net]
[$tie findITerm L_LO] connect $net

set pin [$flop findITerm SCE]
$pin disconnect
$pin connect $net
