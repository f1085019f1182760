# ============================================================================
# netlist_pg.tcl : supply-aware netlist of a routed revision
# ============================================================================

set run_dir $::env(RUN_DIR)
set name    $::env(VIEWS_NAME)
set stem    [expr {[info exists ::env(VIEWS_STEM)] ? $::env(VIEWS_STEM) : "6_final"}]
set views   $run_dir/views
file mkdir $views
file delete $views/${name}_pg.v
read_db $run_dir/$stem.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply ports
# ----------------------------------------------------------------------------

set supply_nets [dict create]
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[dict exists $supply_nets $type]} { error "more than one $type port" }
    dict set supply_nets $type [$bterm getNet]
}
foreach type {POWER GROUND} {
    if {![dict exists $supply_nets $type]} { error "no $type port" }
}

# ----------------------------------------------------------------------------
# Supply pins of every cell
# ----------------------------------------------------------------------------

# write_verilog leaves an open supply pin out of its instance without a
# warning, so every supply pin is checked against the ports here first.
set cells 0
set pins 0
set faults {}
foreach inst [$block getInsts] {
    incr cells
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] open"
        } elseif {$net ne [dict get $supply_nets $type]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
if {[llength $faults]} {
    error "[llength $faults] supply pins off the supply ports, first: [join [lrange $faults 0 4] {, }]"
}
set power  [[dict get $supply_nets POWER] getName]
set ground [[dict get $supply_nets GROUND] getName]
puts "supply pins: $pins of $cells cells on $power and $ground"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Without -remove_cells the fill cells and diodes stay in, and the SRAM
# supplies are written as the escaped names of their LEF pins.
write_verilog -include_pwr_gnd $views/${name}_pg.v
