# ============================================================================
# synth.tcl : Yosys synthesis with the units kept apart
# ============================================================================

yosys -import
source flow/config.tcl
package require json

set run_dir $::env(RUN_DIR)
file mkdir $run_dir/reports

# Design description
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
if {[dict get $design top] ne $top} {
    error "design.json names top [dict get $design top], the flow builds $top"
}

# ----------------------------------------------------------------------------
# Read kit views and RTL
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $cell_slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_slow_lib

read_slang --keep-hierarchy --ignore-assertions --top $top \
    --blackboxed-module $sram_master {*}[dict get $design files]

# Initial values that yosys-slang attaches to registers are dropped, since no
# flop of the kit powers up to a known value.
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse synthesis, units kept
# ----------------------------------------------------------------------------

# yosys-slang names each module after its instance (tsa_peak$tsa.u_peak), so
# a unit must match exactly one module.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
set unit_modules {}
foreach unit $synth_units {
    set pattern [format {^\\?%s(\$.*)?$} $unit]
    set found [lsearch -all -inline -regexp $modules $pattern]
    if {[llength $found] != 1} {
        error "unit $unit matches [llength $found] modules, not one"
    }
    setattr -mod -set keep_hierarchy 1 [lindex $found 0]
    lappend unit_modules [lindex $found 0]
    set unit_of([string trimleft [lindex $found 0] \\]) $unit
}

# Wrappers fold into their unit now and the units into the top at the end,
# both with the hierarchy divider that the constraints use.
scratchpad -set flatten.separator /
synth -top $top -flatten -extra-map $synth_adders -run :fine
synth -top $top -flatten -extra-map $synth_adders -run fine:check

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Registers are named after their RTL signals, which the constraints and the
# equivalence check rely on.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $cell_slow_lib {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $run_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

# The area script maps for delay and buffers heavily. The scan stage strips
# those buffers again before placement.
abc -script $synth_abc -liberty $cell_slow_lib {*}$dont_use_args \
    -constr $constraints -D $synth_clock_ps

# Ties and checks
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $run_dir/reports/synth_check.rpt check -mapped
tee -q -o $run_dir/reports/synth_stat.json stat -json -liberty $cell_slow_lib -liberty $sram_slow_lib

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

set handle [open $run_dir/reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle

set unit_of($top) $top
set sram_area [rtlil::get_attr -mod -string $sram_master area]

set report [open $run_dir/reports/synth_cells.rpt w]
puts $report [format "%-18s %8s %8s %6s %8s %12s" unit logic buffers ties flops area_um2]
set total_logic 0
set total_area 0.0
set unit_area 0.0
dict for {module figures} [dict get $stat modules] {
    set name [string trimleft $module \\]
    if {![info exists unit_of($name)]} continue
    set logic 0
    set buffers 0
    set ties 0
    set flops 0
    set area [dict get $figures area]
    dict for {cell count} [dict get $figures num_cells_by_type] {
        if {$cell eq $sram_master} {
            set area [expr {$area - $count * $sram_area}]
        } elseif {[string match sg13g2_buf_* $cell]} {
            incr buffers $count
        } elseif {[string match sg13g2_tie* $cell]} {
            incr ties $count
        } elseif {[string match sg13g2_* $cell]} {
            incr logic $count
            if {[string match sg13g2_*df* $cell]} { incr flops $count }
        }
    }
    # Standard-cell area only. The top's figure includes its units, and a
    # unit's figure includes its SRAMs.
    if {$name eq $top} {
        set top_area $area
        set top_row [list $logic $buffers $ties $flops]
        continue
    }
    set unit_area [expr {$unit_area + $area}]
    puts $report [format "%-18s %8d %8d %6d %8d %12.1f" $unit_of($name) $logic $buffers $ties $flops $area]
    incr total_logic $logic
    set total_area [expr {$total_area + $area}]
}
set top_area [expr {$top_area - $unit_area - $sram_count * $sram_area}]
puts $report [format "%-18s %8d %8d %6d %8d %12.1f" "$top (own)" {*}$top_row $top_area]
incr total_logic [lindex $top_row 0]
set total_area [expr {$total_area + $top_area}]
puts $report [format "%-18s %8d %8s %6s %8s %12.1f" total $total_logic "" "" "" $total_area]
close $report

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

foreach module $unit_modules { setattr -mod -unset keep_hierarchy $module }
flatten -separator /
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $run_dir/1_synth.v
