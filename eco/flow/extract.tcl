# ============================================================================
# extract.tcl : sign-off extraction of a routed database
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source flow/extraction.tcl
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

read_db $::env(EXTRACT_DB)
set prefix $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------------
# Extraction and corners
# ----------------------------------------------------------------------------

set_cut_resistances $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $signoff_rules
write_spef ${prefix}_nominal.spef
write_scaled_spef ${prefix}_nominal.spef $prefix
