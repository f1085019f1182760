# ============================================================================
# extract.tcl : sign-off extraction of a routed database
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source eco/flow/signoff_rc.tcl
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

read_db $::env(EXTRACT_DB)
set prefix $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The stages keep the platform's 2 ohm a via in the database. Sign-off
# extracts with each cut layer's resistance from the technology LEF.
set handle [open $tech_lef]
set lines [split [read $handle] \n]
close $handle

set layer ""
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

# Cut resistance into the database
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts [format "cut %-10s %6.2f ohm" $layer $ohms]
}

# ----------------------------------------------------------------------------
# Extraction and corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $signoff_rules
write_spef ${prefix}_nominal.spef

# Only the capacitance unit changes, so resistance stays nominal at both
# corners as in sign-off.
foreach {corner scale} [list slow $slow_cap_scale fast $fast_cap_scale] {
    set source [open ${prefix}_nominal.spef]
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
    if {!$found} { error "${prefix}_nominal.spef has no line *C_UNIT 1 PF" }
    puts "wrote ${prefix}_$corner.spef, capacitance x $scale"
}
