# ============================================================================
# check_grid.tcl : supply wiring of two databases compared
# ============================================================================

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

# Each special shape becomes one line of text, filed under its class. A
# wire's class is its layer and shape type, and a via's is the pair of
# layers that it joins.
proc supply_shapes {block net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return -code error "no net $net_name" }
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
            set type [$sbox getWireShapeType]
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                set class "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                set line "[$swire getWireType] $type [$via getName] $box [$sbox getViaXY]"
            } else {
                set class "[[$sbox getTechLayer] getName] $type"
                set line "[$swire getWireType] $type $box"
            }
            dict lappend shapes $class $line
        }
    }
    dict for {class lines} $shapes { dict set shapes $class [lsort $lines] }
    return $shapes
}

proc supply_pins {block net_name} {
    set boxes {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes "[$bterm getName] [$bpin getPlacementStatus] [[$box getTechLayer] getName]\
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $boxes]
}

# Definitions of the block's own vias that the supply wiring places, with
# their shapes. Signal routing may add others.
proc via_shapes {block} {
    set vias [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} { dict set vias [$sbox getBlockVia] 1 }
            }
        }
    }
    set lines {}
    foreach via [dict keys $vias] {
        set shapes [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend lines "[$via getName] [lsort $shapes]"
    }
    return [lsort $lines]
}

# Lines only in one list and lines only in the other, at most two of each.
proc difference {base final} {
    set seen [dict create]
    foreach line $base { dict incr seen $line 1 }
    foreach line $final { dict incr seen $line -1 }
    set missing {}
    set extra {}
    dict for {line count} $seen {
        if {$count > 0} { lappend missing $line }
        if {$count < 0} { lappend extra $line }
    }
    set text "[llength $missing] missing"
    if {[llength $missing]} { append text " ([join [lrange $missing 0 1] {; }])" }
    append text ", [llength $extra] extra"
    if {[llength $extra]} { append text " ([join [lrange $extra 0 1] {; }])" }
    return $text
}

proc compare {name base final unit} {
    if {$base eq $final} {
        verdict $name [expr {[llength $final] > 0}] "[llength $final] $unit, as in base"
    } else {
        verdict $name 0 "[llength $final] $unit, base [llength $base]: [difference $base $final]"
    }
}

if {[catch {

    # ------------------------------------------------------------------------
    # Databases
    # ------------------------------------------------------------------------

    # Read the final database into the session, so that a case can edit it
    puts "base  $::env(GRID_BASE)"
    puts "final $::env(GRID_FINAL)"
    read_db $::env(GRID_FINAL)
    if {[info exists ::env(GRID_CASE)]} {
        puts "case $::env(GRID_CASE)"
        source $::env(GRID_CASE)
    }
    set final_block [ord::get_db_block]

    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(GRID_BASE)
    set base_block [[$base_db getChip] getBlock]

    # ------------------------------------------------------------------------
    # Wiring and pins by net
    # ------------------------------------------------------------------------

    foreach net_name {VDD VSS} {
        set base_shapes  [supply_shapes $base_block $net_name]
        set final_shapes [supply_shapes $final_block $net_name]
        if {![dict size $base_shapes] || ![dict size $final_shapes]} {
            verdict "$net_name wiring" 0 "base [dict size $base_shapes] classes, final [dict size $final_shapes]"
            continue
        }
        set classes [lsort -unique [concat [dict keys $base_shapes] [dict keys $final_shapes]]]
        foreach class $classes {
            set base  [expr {[dict exists $base_shapes $class] ? [dict get $base_shapes $class] : {}}]
            set final [expr {[dict exists $final_shapes $class] ? [dict get $final_shapes $class] : {}}]
            compare "$net_name $class" $base $final shapes
        }
        compare "$net_name pins" [supply_pins $base_block $net_name] [supply_pins $final_block $net_name] boxes
    }

    compare "via definitions" [via_shapes $base_block] [via_shapes $final_block] vias

} message]} {
    verdict "check" 0 "could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
