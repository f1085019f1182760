# ============================================================================
# grid_moved_strap.tcl : one SRAM strap moved off its place
# ============================================================================

# The grid check reads this after the final database and must fail, since
# the first VSS strap over window bank 0 then lies 2.5 um further north.
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp {^u_window_store/u_bank\[0\]} [string map {\\ {}} [$inst getName]]]} {
        set sram [$inst getBBox]
    }
}
if {$sram eq ""} { error "window bank 0 not found" }

set moved 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {$moved || [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"
            || [$sbox getWireShapeType] ne "STRIPE"
            || [$sbox yMin] < [$sram yMin] || [$sbox yMax] > [$sram yMax]} continue
        set layer [$sbox getTechLayer]
        set shift [ord::microns_to_dbu 2.5]
        set box [list [$sbox xMin] [expr {[$sbox yMin] + $shift}] [$sbox xMax] [expr {[$sbox yMax] + $shift}]]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        puts "moved VSS strap to [lmap value $box {ord::dbu_to_microns $value}] um"
        incr moved
    }
}
if {$moved != 1} { error "no VSS strap over window bank 0" }
