# ============================================================================
# grid.tcl : power grid with SRAM straps
# ============================================================================

source flow/config.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_db $run_dir/3_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM array supply VDDARRAY! runs from VDD like the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 stripes are the block's supply pins. The chip joins them from
# TopMetal2, which the block leaves empty.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4. Metal5 straps across each
# SRAM pick them up and rise to the TopMetal1 stripes above.
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

# Supply pins on a net
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[$mterm getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}

# Cells are not placed yet, so only the straps, rails and SRAMs are checked
# here. The placed database is checked again in CI.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $run_dir/reports/grid_$net.rpt
}

write_db $run_dir/4_grid.odb
