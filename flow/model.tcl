# ============================================================================
# model.tcl : boundary timing of a routed revision, one corner
# ============================================================================

source flow/config.tcl
source flow/config_backend.tcl
source flow/views_constraints.tcl
set run_dir $::env(RUN_DIR)
set name    $::env(VIEWS_NAME)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set stem    [expr {[info exists ::env(VIEWS_STEM)] ? $::env(VIEWS_STEM) : "6_final"}]
set views   $run_dir/views
set output  [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : $views}]
set label   [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach library [dict get $corner_libraries $corner] { read_liberty $library }
read_db $run_dir/$stem.odb
read_spef $views/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's constraints with their derates, as a run-time copy. The ports
# lose their driving cell, because the model's tables take the transition
# at the pin, and their budgets count from the clock edge at the clock
# port, because the model's arcs are referenced to that pin.
set sources [mode_constraints]
set constraints ""
foreach file [dict get $sources $mode] {
    set handle [open $file]
    append constraints [read $handle] \n
    close $handle
}
set drivers [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$drivers != 1} { error "$mode constraints: $drivers driving cell lines, expected 1" }
set budgets [regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[list -clock \1]} constraints]
if {$budgets == 0} { error "$mode constraints: no port budget found" }
set runtime_sdc $output/${name}_${mode}_model.sdc
set handle [open $runtime_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $runtime_sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "$runtime_sdc: $line"
}

if {[info exists ::env(MODEL_CASE)]} { source $::env(MODEL_CASE) }

# The chip applies its own clock uncertainty, so the model holds none.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ----------------------------------------------------------------------------
# Ports and arcs
# ----------------------------------------------------------------------------

# Table indices: clock transition at the clock pin, data transition at an
# input and load at an output
set clock_index {0.0 0.15 0.4}
set data_index  {0.01 0.05 0.1 0.2 0.3 0.5 0.8 1.5}
set load_index  {0.001 0.0234 0.039 0.0648 0.108 0.18 0.3}

set clock_ports {}
set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        dict set clock_of_port [get_full_name $source] [get_full_name $clock]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs [get_full_name $port] }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

# scan_en is held by case analysis in both modes. In shift mode it is freed
# afterwards for its own checks, because the chip switches it between the
# shift and capture cycles.
set freed {}
if {$mode eq "shift"} { set freed {scan_en} }

# The timer takes the transition of a port held by case analysis at every
# gate that it shares with a swept port. Held ports are constants in the
# chip, so they keep no transition and are left out of the sweeps until
# freed.
set held_ports [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]} $constraints]
set held_ports [lmap {-> port} $held_ports { set port }]
if {![llength $held_ports]} { error "$mode constraints: no port held by case analysis" }
set swept {}
foreach port $inputs {
    if {$port ni $held_ports} { lappend swept $port }
}

proc paths {args} {
    return [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
}

# write_timing_model's own model is kept for its arcs and its pin
# capacitances, pin and wire.
set reference $output/$label.reference.lib
write_timing_model -library_name reference -cell_name $top $reference
set handle [open $reference]
set text [read $handle]
close $handle
file delete $reference

# Arcs: input checks by capture clock, output arcs by launch clock. The path
# search alone once lost every arc of the resets and scan inputs in one
# session out of twelve, so the arcs of the reference model are added.
proc reference_arcs {text} {
    global clock_of_port
    set arcs {}
    set starts [regexp -all -indices -inline {pin\("([^"]+)"\)\s*\{} $text]
    foreach {whole name} $starts {
        set port [string range $text {*}$name]
        set body [string range $text [lindex $whole 1] end]
        set next [regexp -indices {pin\("[^"]+"\)\s*\{} $body found]
        if {$next} { set body [string range $body 0 [lindex $found 0]] }
        foreach {-> related type} [regexp -all -inline {related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*(\w+)\s*;} $body] {
            if {![dict exists $clock_of_port $related]} continue
            set clock [dict get $clock_of_port $related]
            switch $type {
                setup_rising { lappend arcs [list check $port $clock setup] }
                hold_rising  { lappend arcs [list check $port $clock hold] }
                rising_edge  { lappend arcs [list delay $port $clock late] [list delay $port $clock early] }
            }
        }
    }
    return $arcs
}

proc find_arcs {} {
    global inputs outputs
    set arcs {}
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        foreach port $inputs {
            foreach {kind delay} {setup max hold min} {
                if {[llength [paths -from [get_ports $port] -to $clock -path_delay $delay]]} {
                    lappend arcs [list check $port $clock_name $kind]
                }
            }
        }
        foreach port $outputs {
            if {[llength [paths -from $clock -to [get_ports $port] -path_delay max]]} {
                lappend arcs [list delay $port $clock_name late] [list delay $port $clock_name early]
            }
        }
    }
    return $arcs
}

set searched_arcs [find_arcs]
set arcs [lsort -unique [concat $searched_arcs [reference_arcs $text]]]
if {[llength $arcs] != [llength $searched_arcs]} {
    puts "path search found [llength $searched_arcs] arcs, the reference model adds [expr {[llength $arcs] - [llength $searched_arcs]}]"
}
set clocks_of_port [dict create]
set held {}
foreach arc $arcs {
    lassign $arc type port clock kind
    dict lappend clocks_of_port $port $clock
    dict set clocks_of_port $port [lsort -unique [dict get $clocks_of_port $port]]
    if {$kind eq "hold"} { lappend held $port }
}
set searched {}
foreach arc $arcs {
    lassign $arc type port
    if {$type eq "check" && $port ni $held} { lappend searched $port }
}
set figures [open $output/$label.model w]
puts $figures "library $label $corner $mode"
puts $figures "index clock $clock_index"
puts $figures "index data $data_index"
puts $figures "index load $load_index"
foreach port $clock_ports {
    puts $figures "clock $port [dict get $clock_of_port $port] [get_property [get_clocks [dict get $clock_of_port $port]] period]"
}
foreach port $inputs  { puts $figures "port $port input" }
foreach port $outputs { puts $figures "port $port output" }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Each port's delays count from its arc's clock edge at the clock port, so
# a check reads as the worst slack against that clock's period.
proc ns {seconds} { return [format %.6f [expr {$seconds * 1e9}]] }

# A port with arcs to one clock reads its slack from the port itself, which
# needs no path search. A port captured by both clocks, and a reset input
# bounded by set_max_delay alone, are searched by clock, because the port's
# slack would also count paths that end on no register of that clock.
proc port_slack {port clock delay edge {fallback 0}} {
    global clocks_of_port searched
    if {$fallback || ([llength [dict get $clocks_of_port $port]] == 1 && $port ni $searched)} {
        set slack [get_property [get_ports $port] slack_${delay}_$edge]
        return [expr {abs($slack) > 1e20 ? "none" : $slack}]
    }
    set path [paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
    return [expr {[llength $path] ? [ns [$path slack]] : "none"}]
}

# A searched arc that finds no path at either edge takes the port's own
# slack, which covers every clock and so errs on the pessimistic side.
proc arc_figures {arc {fallback 0}} {
    lassign $arc type port clock kind
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach edge {rise fall} {
        if {$type eq "check"} {
            set delay [expr {$kind eq "setup" ? "max" : "min"}]
            set slack [port_slack $port $clock $delay $edge $fallback]
            if {$slack eq "none"} { lappend values $edge none; continue }
            lappend values $edge [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        } else {
            set delay [expr {$kind eq "late" ? "max" : "min"}]
            set slack [port_slack $port $clock $delay $edge $fallback]
            if {$slack eq "none"} { lappend values $edge none none; continue }
            set arrival [expr {$kind eq "late" ? $period - $slack : $slack}]
            lappend values $edge $arrival [get_property [get_ports $port] slew_${delay}_$edge]
        }
    }
    if {!$fallback && [llength [lsearch -all -exact $values none]] == [llength $values] - 2} {
        puts "no path for [join $arc], the port's own slack is taken"
        return [arc_figures $arc 1]
    }
    return $values
}

proc write_figures {arcs_now condition} {
    global figures
    foreach arc $arcs_now {
        puts $figures "[join $arc] $condition [arc_figures $arc]"
    }
}

# Output arcs. A port load set after the parasitics is timed wrongly until
# they are read again, so the SPEF is read once for each load.
set delays [lsearch -all -inline -index 0 $arcs delay]
set launch [dict create]
foreach arc $delays {
    lassign $arc type port clock
    if {[dict exists $launch $port] && [dict get $launch $port] ne $clock} {
        error "$port is launched by two clocks"
    }
    dict set launch $port $clock
}
dict for {port clock} $launch { set_output_delay 0 -clock $clock [get_ports $port] }
foreach load $load_index {
    set_load $load [get_ports $outputs]
    read_spef $views/${name}_$corner.spef
    foreach clock_transition $clock_index {
        set_input_transition $clock_transition [get_ports $clock_ports]
        write_figures $delays "$clock_transition $load"
    }
}

# Input checks, one clock at a time, because a port such as rst_core_n is
# captured by both clocks
proc sweep_checks {checks} {
    global clock_index data_index clock_ports swept
    foreach clock_transition $clock_index {
        set_input_transition $clock_transition [get_ports $clock_ports]
        foreach transition $data_index {
            set_input_transition $transition [get_ports $swept]
            write_figures $checks "$clock_transition $transition"
        }
    }
}

foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set checks {}
    foreach arc $arcs {
        lassign $arc type port arc_clock
        if {$type ne "check" || $arc_clock ne $clock_name} continue
        set_input_delay 0 -clock $clock_name [get_ports $port]
        lappend checks $arc
    }
    sweep_checks $checks
}

# Clock tree paths, earliest and latest register or macro clock pin
foreach clock_transition $clock_index {
    set_input_transition $clock_transition [get_ports $clock_ports]
    foreach port $clock_ports {
        set clock [dict get $clock_of_port $port]
        utl::teeStringBegin
        report_clock_latency -clock $clock -digits 6
        set report [utl::teeStringEnd]
        if {![regexp -line {^\s*rise -> rise\s*$} $report]} { error "no latency report for $clock" }
        set latencies [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $report]
        if {[llength $latencies] != 6} { error "latency report for $clock: [expr {[llength $latencies] / 3}] latency lines" }
        lassign $latencies -> rise_min rise_max -> fall_min fall_max
        puts $figures "tree $port $clock $clock_transition rise $rise_min $rise_max fall $fall_min $fall_max"
    }
}

# ----------------------------------------------------------------------------
# Freed pins
# ----------------------------------------------------------------------------

foreach port $freed {
    unset_case_analysis [get_ports $port]
    lappend swept $port
    set freed_arcs {}
    foreach clock [all_clocks] {
        foreach {kind delay} {setup max hold min} {
            if {[llength [paths -from [get_ports $port] -to $clock -path_delay $delay]]} {
                lappend freed_arcs [list check $port [get_full_name $clock] $kind]
            }
        }
    }
    if {![llength $freed_arcs]} { error "$port reaches no register once freed" }
    lappend arcs {*}$freed_arcs
    dict set clocks_of_port $port [lsort -unique [lmap arc $freed_arcs { lindex $arc 2 }]]
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set checks [lsearch -all -inline -index 2 $freed_arcs $clock_name]
        if {![llength $checks]} continue
        set_input_delay 0 -clock $clock_name [get_ports $port]
        sweep_checks $checks
    }
}

# ----------------------------------------------------------------------------
# Pin capacitance and area
# ----------------------------------------------------------------------------

set count 0
foreach {-> pin direction capacitance} [regexp -all -inline \
        {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;\s*(?:clock\s*:\s*true\s*;\s*)?capacitance\s*:\s*([\d.]+)} $text] {
    puts $figures "capacitance $pin $direction $capacitance"
    incr count
}
if {$count == 0} { error "no pin capacitance in $reference" }

set die [[ord::get_db_block] getDieArea]
puts $figures "area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]"
puts $figures "arcs [llength $arcs]"
puts $figures "end"
close $figures
