# ============================================================================
# rc.tcl : wire RC at the sign-off corners
# ============================================================================

# Sign-off extracts every corner from one nominal extraction, with the wire
# capacitance scaled at the slow and fast corners and the resistance
# unchanged (flow/extraction.tcl). The platform's per-layer values stand for
# nominal extraction, so each corner gets them scaled in the same way. A
# session with the slow library alone has one scene and takes the slow scale.
source flow/extraction.tcl
set capacitance_scale $signoff_capacitance_scale
dict set capacitance_scale default [dict get $signoff_capacitance_scale slow]

# Platform RC lines
set handle [open $platform_dir/setRC.tcl]
set rc_lines [regexp -all -inline -line {^set_(?:layer|wire)_rc .*-capacitance\s+\S+.*$} [read $handle]]
close $handle

# Scaled RC per scene
set scaled {}
foreach scene [sta::scenes] {
    set name [expr {[string match _* $scene] ? [$scene name] : $scene}]
    set scale [dict get $capacitance_scale $name]
    lappend scaled "$name x$scale"
    set corner_option [expr {$name eq "default" ? {} : [list -corner $name]}]
    foreach line $rc_lines {
        regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head capacitance tail
        set command [lindex $head 0]
        set options [lrange "$head[expr {$capacitance * $scale}]$tail" 1 end]
        $command {*}$corner_option {*}$options
    }
}
puts "wire capacitance at the sign-off corners: [join $scaled {, }]"
