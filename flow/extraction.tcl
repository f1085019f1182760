# ============================================================================
# extraction.tcl : extraction settings of the sign-off corners
# ============================================================================

# Sign-off extracts once with the kit's rules and each cut layer's
# resistance from the technology LEF. The slow (max RC) and fast (min RC)
# corners take that extraction with the wire capacitance scaled and the
# resistance unchanged.
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signoff_capacitance_scale {slow 1.12 fast 0.88}

# Each cut layer's resistance from the technology LEF into the database.
# The stages keep the platform's 2 ohm a via there until then.
proc set_cut_resistances {tech_lef} {
    set handle [open $tech_lef]
    set lines [split [read $handle] \n]
    close $handle

    set layer ""
    set cut 0
    set cuts [dict create]
    foreach line $lines {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    if {![dict size $cuts]} { error "$tech_lef gives no cut layer a resistance" }

    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts [format "cut %-10s %6.2f ohm" $layer $ohms]
    }
}

# A nominal SPEF copied for each scaled corner, with only its capacitance
# unit changed.
proc write_scaled_spef {nominal prefix} {
    foreach {corner scale} $::signoff_capacitance_scale {
        set source [open $nominal]
        set target [open ${prefix}_$corner.spef w]
        set found 0
        while {[gets $source line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                puts $target "*C_UNIT $scale PF"
                set found 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$found} { error "$nominal has no line *C_UNIT 1 PF" }
        puts "wrote ${prefix}_$corner.spef, capacitance x $scale"
    }
}
