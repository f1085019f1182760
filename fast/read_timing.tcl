# ============================================================================
# read_timing.tcl : base netlist timed at the speed grade's clock
# ============================================================================

source flow/config.tcl

set case    $::env(FAST_CASE)
set out_dir $::env(FAST_DIR)
set period  6.666
if {[info exists ::env(FAST_PERIOD)]} { set period $::env(FAST_PERIOD) }
if {$case ni {placed routed}} { error "FAST_CASE must be placed or routed, not $case" }
file mkdir $out_dir

read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_db $::env(FAST_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed case reads the extraction before the constraints as well, so
# that the mean clock arrival behind the port budgets is measured on the
# extracted wires.
if {$case eq "routed"} {
    read_spef $::env(FAST_SPEF)
    set ::clock_tree_built 1
} else {
    unset -nocomplain ::clock_tree_built
}

# ----------------------------------------------------------------------------
# Constraints at the new period
# ----------------------------------------------------------------------------

set handle [open constraints/tsa_func.sdc]
set text [read $handle]
close $handle

if {![regexp -line {^create_clock -name clk_core\s+-period (\S+) } $text -> base_period]} {
    error "constraints/tsa_func.sdc: no create_clock line for clk_core"
}
set clocks [regsub -line {^(create_clock -name clk_core\s+-period )\S+ } $text "\\1$period " text]
set bounds [regsub -all -line "^(set_max_delay )[string map {. \\.} $base_period] " $text "\\1$period " text]

# Every max delay of the mode is one core period, so each must move with
# the clock. A bound of any other value needs its own decision.
set all_bounds [regexp -all -line {^set_max_delay } $text]
if {$clocks != 1 || $bounds != $all_bounds} {
    error "constraints/tsa_func.sdc: $clocks clock and $bounds of $all_bounds max delays at $base_period ns"
}
puts [format "clk_core %s ns -> %s ns, %d max delays moved" $base_period $period $bounds]

set sdc $out_dir/tsa_func.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# The back-end stages add the scan port budgets, placement reads the mode
# file alone.
set sdc_files [list $sdc]
if {$case eq "routed"} { lappend sdc_files constraints/tsa_func_scan.sdc }
foreach file $sdc_files {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
        error "$file: $line"
    }
}

if {$case eq "routed"} {
    # Read again, because the arrivals asked for by the constraints keep
    # each net's reduced model from before the loads were set.
    read_spef $::env(FAST_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_signal_layer-$max_signal_layer \
        -clock $min_signal_layer-$max_signal_layer
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Path measures
# ----------------------------------------------------------------------------

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc name {object} { sta::get_full_name $object }

set clock_pins {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [name [$pin instance]] $pin }

set sram_cells {}
foreach pin [get_pins -quiet */A_CLK] { dict set sram_cells [name [$pin instance]] 1 }

# Late arrival of the launching edge at a clock pin. An ideal clock's pins
# still hold the delay through the untimed clock net, so it counts as zero.
proc late_arrival {pin clock} {
    set latest 0.0
    if {![[sta::find_clock $clock] is_propagated]} { return $latest }
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {[lindex $key 0] eq $clock} { set latest [expr {max($latest, $time)}] }
    }
    return $latest
}

proc kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set instance [name [$pin instance]]
    if {[dict exists $::sram_cells $instance]} { return sram }
    set cell [[$pin instance] cell]
    if {[string match sg13g2_*gcp_* [$cell name]]} { return clock_gate }
    return register
}

# First level of the flat name, the stream for a port
proc unit {pin} {
    if {[$pin is_top_level_port]} {
        regexp {^[a-z]+_[a-z]+} [name $pin] stream
        return $stream
    }
    set parts [split [name $pin] /]
    if {[llength $parts] > 2} { return [lindex $parts 0] }
    return top
}

# One row per path end. A port launches at its reference pin's arrival, and
# a max delay ignores clock latency, so its launch latency reads zero.
proc measure {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch_clock [get_property $end startpoint_clock]
    set launch_clock [expr {$launch_clock eq "" ? "none" : [name $launch_clock]}]
    set capture_clock [$end target_clk]
    set capture_clock [expr {$capture_clock eq "NULL" ? "none" : [name $capture_clock]}]

    set launch_latency 0.0
    if {![$end is_path_delay]} {
        if {[$first is_top_level_port]} {
            foreach key [array names ::clock_arrival::chosen $launch_clock,*] {
                set launch_latency [late_arrival $::clock_arrival::chosen($key) $launch_clock]
            }
        } elseif {[dict exists $::clock_pins [name [$first instance]]]} {
            set launch_latency [late_arrival [dict get $::clock_pins [name [$first instance]]] $launch_clock]
        }
    }

    # Clock to output of the launching register or SRAM, then cells and
    # wires along the data path.
    set first_arrival [get_property [lindex $points 0] arrival]
    set launch_delay 0.0
    if {![$first is_top_level_port]} {
        set launch_delay [expr {$first_arrival * 1e-9 - $launch_latency}]
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set slowest 0.0
    set depth 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set step [expr {([get_property $point arrival] - [get_property $previous arrival]) * 1e-9}]
        set from [get_property $previous pin]
        set to [get_property $point pin]
        if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
            set cell_delay [expr {$cell_delay + $step}]
            set slowest [expr {max($slowest, $step)}]
            incr depth
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
        set previous $point
    }

    return [list [ns [$end slack]] [name $finish] [name $start] [unit $finish] \
        [$end check_role] [$end is_path_delay] [kind $start] [kind $finish] \
        $launch_clock $capture_clock [ns $launch_latency] [ns [$end target_clk_delay]] \
        $depth [ns $launch_delay] [ns $cell_delay] [ns $wire_delay] [ns $slowest] \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]]]
}

set columns {slack endpoint startpoint unit check path_delay start_kind end_kind
             launch_clock capture_clock launch_latency capture_latency
             depth launch_delay cell_delay wire_delay slowest_stage arrival required}

# ----------------------------------------------------------------------------
# Failing setup endpoints
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]

# Kind of path, for the worst slack of each kind whether it fails or not
proc path_kind {end} {
    if {[$end is_path_delay] || [get_property $end startpoint_clock] ne [$end target_clk]} { return crossing }
    set start [kind [get_property $end startpoint]]
    set finish [kind [get_property $end endpoint]]
    if {$start eq "sram"} { return sram_read }
    if {$finish eq "sram"} { return sram_input }
    if {$start eq "port"} { return port_input }
    if {$finish eq "port"} { return port_output }
    if {$finish eq "clock_gate"} { return clock_gate }
    if {[$end check_role] eq "recovery"} { return reset_release }
    return register
}

set handle [open $out_dir/failing.tsv w]
puts $handle [join $columns \t]
set failing 0
set worst_by_start {}
set worst_by_kind {}
foreach end $ends {
    set kind [path_kind $end]
    if {![dict exists $worst_by_kind $kind]} { dict set worst_by_kind $kind [list [$end slack] 0] }
    if {[$end slack] >= 0} continue
    dict set worst_by_kind $kind [list [lindex [dict get $worst_by_kind $kind] 0] \
        [expr {[lindex [dict get $worst_by_kind $kind] 1] + 1}]]
    set row [measure $end]
    puts $handle [join $row \t]
    incr failing
    set start [lindex $row 2]
    if {![dict exists $worst_by_start $start]} { dict set worst_by_start $start [get_property $end endpoint] }
}
close $handle

# Worst path from each failing startpoint, clocks expanded
set report $out_dir/worst_paths.rpt
file delete $report
dict for {start pin} $worst_by_start {
    report_checks -path_delay max -to $pin -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $report
}

# ----------------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------------

set handle [open $out_dir/ports.tsv w]
puts $handle [join [linsert $columns 0 port] \t]
foreach {pattern side} {m_axis_tdata* -to m_axis_tvalid -to m_axis_tready -from
                        s_axis_tdata* -from s_axis_tuser -from s_axis_tvalid -from
                        s_axis_tready -to} {
    foreach port [get_ports $pattern] {
        set end [lindex [find_timing_paths -path_delay max $side $port \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
            puts $handle "[name $port]\tunconstrained"
            continue
        }
        puts $handle [join [linsert [measure $end] 0 [name $port]] \t]
    }
}
close $handle

foreach {label side pattern} {m_axis_outputs -to {m_axis_tdata* m_axis_tvalid}
                              m_axis_tready -from m_axis_tready
                              s_axis_inputs -from {s_axis_tdata* s_axis_tuser s_axis_tvalid}
                              s_axis_tready -to s_axis_tready} {
    report_checks -path_delay max $side [get_ports $pattern] -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $out_dir/port_$label.rpt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $out_dir/summary.txt w]
puts $handle [format "%-26s %12s" case $case]
puts $handle [format "%-26s %12.3f" period_ns $period]
puts $handle [format "%-26s %12.3f" wns_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-26s %12.3f" tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-26s %12d" failing_endpoints $failing]
puts $handle [format "%-26s %12d" timed_endpoints [llength $ends]]
foreach kind [lsort [dict keys $worst_by_kind]] {
    lassign [dict get $worst_by_kind $kind] slack count
    puts $handle [format "%-26s %12s %6d failing" worst_$kind [ns $slack] $count]
}
set compare [lindex [find_timing_paths -path_delay max -to [get_pins $compare_pattern]] 0]
puts $handle [format "%-26s %12s" compare_slack_ns [ns [$compare slack]]]

# Register clock pins of clk_core, midway between early and late arrival as
# the port references measure them, and late as setup launches from them.
if {$case eq "routed"} {
    set middle {}
    set late {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        lappend middle [lindex $corners 1]
        lappend late [late_arrival $pin clk_core]
    }
    puts $handle [format "%-26s %12d" clock_sinks [llength $middle]]
    puts $handle [format "%-26s %12.3f" latency_min_ns [ns [tcl::mathfunc::min {*}$middle]]]
    puts $handle [format "%-26s %12.3f" latency_mean_ns [ns [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]]
    puts $handle [format "%-26s %12.3f" latency_max_ns [ns [tcl::mathfunc::max {*}$middle]]]
    puts $handle [format "%-26s %12.3f" late_latency_min_ns [ns [tcl::mathfunc::min {*}$late]]]
    puts $handle [format "%-26s %12.3f" late_latency_max_ns [ns [tcl::mathfunc::max {*}$late]]]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $handle [format "%-26s %s %s" reference_$clock $pin \
            [ns [late_arrival $::clock_arrival::chosen($key) $clock]]]
    }
}
close $handle
puts [exec cat $out_dir/summary.txt]
