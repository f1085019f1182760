# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
set run_dir $::env(RUN_DIR)
set corner  $::env(CORNER)
set views   $run_dir/views
file mkdir $views

# One corner a session, because with both loaded the fast view takes the
# slow corner's clock-to-output and hides hold at the chip level.
if {$corner eq "slow"} {
    read_liberty $cell_slow_lib
    read_liberty $sram_slow_lib
} else {
    read_liberty $cell_fast_lib
    read_liberty $sram_fast_lib
}
read_db $run_dir/6_final.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/tsa_func.sdc
read_sdc constraints/tsa_func_scan.sdc

extract_parasitics -ext_model_file $rcx_rules
write_spef $views/tsa_$corner.spef
read_spef $views/tsa_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name tsa_$corner $views/tsa_$corner.lib

if {$corner eq "slow"} {
    write_verilog $views/tsa.v
    write_abstract_lef -bloat_occupied_layers $views/tsa.lef
    write_sdc -no_timestamp $views/tsa_func.sdc
    file copy -force $run_dir/6_final.gds $views/tsa.gds
}
