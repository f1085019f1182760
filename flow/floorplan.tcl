# ============================================================================
# floorplan.tcl : outline, SRAM rows, keep-outs and pins
# ============================================================================

source flow/config.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $threads

read_liberty $cell_slow_lib
read_liberty $sram_slow_lib
read_db $run_dir/2_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} { return [ord::microns_to_dbu $value] }
proc snap {value grid} { return [format %.3f [expr {round($value / $grid) * $grid}]] }

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Each SRAM is found by its master and takes its slot from the bank index in
# its name. A missing, extra or unknown SRAM stops the floorplan.
set slots [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] ne $sram_master} {
        error "macro $name has master [$master getName], the plan holds only $sram_master"
    }
    if {[regexp {^u_window_store/u_bank\[(\d+)\]} $name -> bank]} {
        set slot window$bank
    } elseif {[regexp {^u_peak/u_spectrum\[(\d+)\]} $name -> bank]} {
        set slot spectrum$bank
    } else {
        error "SRAM $name belongs to no bank of the plan"
    }
    if {[dict exists $slots $slot]} {
        error "SRAMs [[dict get $slots $slot] getName] and $name both claim $slot"
    }
    dict set slots $slot $inst
}
foreach slot {window0 window1 window2 window3 spectrum0 spectrum1} {
    if {![dict exists $slots $slot]} { error "no SRAM found for $slot" }
}
if {[dict size $slots] != $sram_count} {
    error "[dict size $slots] SRAMs found, the plan holds $sram_count"
}

set sram [[dict get $slots window0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization is the standard-cell area after scan replacement over the core
# less the SRAM footprints.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}
set footprints [expr {$sram_count * $sram_width * $sram_height}]
set core_needed [expr {$cell_area / $target_util + $footprints}]

# The core corners sit on the site grid, so each margin is 15 um rounded up
# to a site width or a row. The die height runs in whole rows, which gives
# equal north and south margins, and the width is exactly 1.5 times it.
set core_lx [format %.3f [expr {ceil($die_margin / $site_width) * $site_width}]]
set core_ly [format %.3f [expr {ceil($die_margin / $row_height) * $row_height}]]
proc outline {steps} {
    global aspect row_height die_margin site_width core_lx core_ly
    set height [format %.3f [expr {$steps * $row_height}]]
    set width  [format %.3f [expr {$aspect * $height}]]
    set ux [format %.3f [expr {floor(($width - $die_margin) / $site_width) * $site_width}]]
    set uy [format %.3f [expr {$height - $core_ly}]]
    return [list $width $height $ux $uy [expr {($ux - $core_lx) * ($uy - $core_ly)}]]
}

# The smallest such die that meets the target utilization is reported for
# every netlist. It set the frozen outline below.
set steps [expr {int(sqrt($core_needed / $aspect) / $row_height)}]
while {1} {
    lassign [outline $steps] sized_width sized_height - - sized_core_area
    if {$cell_area / ($sized_core_area - $footprints) <= $target_util} break
    incr steps
}

# The outline is frozen at the die that 52% gave the base netlist at RTL
# freeze, 925,351.3 um2 of cells at 51.98% (the specification, section 9.7).
# Every later netlist of the block keeps it.
set frozen_rows 318
lassign [outline $frozen_rows] die_width die_height core_ux core_uy core_area

if {[um $die_width] % 5 || [um $die_height] % 5 || 2 * [um $die_width] != 3 * [um $die_height]} {
    error "die $die_width x $die_height um is off the manufacturing grid or not 3:2"
}
set rows [expr {round(($core_uy - $core_ly) / $row_height)}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Utilization in the frozen outline
set utilization [expr {100.0 * $cell_area / ($core_area - $footprints)}]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# The kit's own tracks miss the cell grid. Metal1 to Metal5 take the cell
# pitches, which the router handles much faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

$block setMinRoutingLayer [[$tech findLayer $min_signal_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_signal_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# North row R0 and south row MX, so that both pin edges face the middle band.
# Window banks take the west end, spectrum banks the east end.
set west_x   $core_lx
set second_x [format %.3f [expr {$west_x + $sram_width + $bank_spacing}]]
set east_x   [format %.3f [expr {$core_ux - $sram_width}]]
set north_y  [expr {$core_uy - $sram_height}]
set south_y  $core_ly

set placements [list \
    window0   $west_x   $north_y R0 \
    window2   $second_x $north_y R0 \
    spectrum0 $east_x   $north_y R0 \
    window1   $west_x   $south_y MX \
    window3   $second_x $south_y MX \
    spectrum1 $east_x   $south_y MX]

# The SRAMs are placed directly rather than by place_macro, which moves them
# 0.42 um east onto its track grid and so past the core's east edge. Their
# pins fall between tracks at any position.
foreach {slot x y orientation} $placements {
    set inst [dict get $slots $slot]
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# SRAM box in microns
proc sram_box {slot} {
    set bbox [[dict get $::slots $slot] getBBox]
    return [lmap edge [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
        ord::dbu_to_microns $edge
    }]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard placement blockage covers each SRAM and its halo. The channels
# between SRAMs of a row get their own blockage, so that no cell lands in a
# gap that the halos leave.
foreach slot [dict keys $slots] {
    lassign [sram_box $slot] lx ly ux uy
    create_blockage -region [list [expr {max($core_lx, $lx - $halo)}] [expr {max($core_ly, $ly - $halo)}] \
                                  [expr {min($core_ux, $ux + $halo)}] [expr {min($core_uy, $uy + $halo)}]]
}

# Channels between window banks
foreach {first second} {window0 window2 window1 window3} {
    lassign [sram_box $first] lx ly ux uy
    create_blockage -region [list $ux $ly [lindex [sram_box $second] 0] $uy]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Middle band and south gap
set band_low  [expr {$core_ly + $sram_height + $halo}]
set band_high [expr {$core_uy - $sram_height - $halo}]
set gap_low   [expr {[lindex [sram_box window3] 2] + $halo}]
set gap_high  [expr {[lindex [sram_box spectrum1] 0] - $halo}]
set gap_middle [snap [expr {($gap_low + $gap_high) / 2.0}] $track_x]

# Ports in bit order, so that each bus runs straight along its edge.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "pin pattern $pattern matches no port" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Even spread along one edge
proc spread {names side layer low high} {
    global die_width die_height track_x track_y
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 [snap $along $track_y]] }
            east  { set location [list $die_width [snap $along $track_y]] }
            south { set location [list [snap $along $track_x] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [expr {$side eq "south" ? {0.2 1.0} : {1.0 0.2}}] \
            -force_to_die_boundary
        incr index
    }
}

# Sample stream and clk_ddc, west edge
set west_middle [expr {($band_low + $band_high) / 2.0}]
set sample_data [ports {s_axis_tdata*}]
spread [lrange $sample_data 0 15] west $west_layer \
    $band_low [expr {$west_middle - $clock_pin_gap}]
spread [ports {clk_ddc rst_ddc_n}] west $west_layer \
    [expr {$west_middle - $clock_pin_gap}] [expr {$west_middle + $clock_pin_gap}]
spread [concat [lrange $sample_data 16 end] [ports {s_axis_tuser s_axis_tvalid s_axis_tready}]] \
    west $west_layer [expr {$west_middle + $clock_pin_gap}] $band_high

# Result stream, east edge
spread [ports {m_axis_tdata* m_axis_tvalid m_axis_tready}] east $east_layer $band_low $band_high

# clk_core stands at the middle of the south row's free gap, rst_core_n
# beside it, and the test pins on either side.
place_pin -pin_name clk_core -layer $south_layer -location [list $gap_middle 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $south_layer \
    -location [list [expr {$gap_middle + $clock_pin_gap}] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
spread [ports {scan_in* scan_en test_mode}] south $south_layer \
    $gap_low [expr {$gap_middle - 2.0 * $clock_pin_gap}]
spread [ports {scan_out*}] south $south_layer \
    [expr {$gap_middle + 2.0 * $clock_pin_gap}] $gap_high

# Pins fixed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
        continue
    }
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set report [open $run_dir/reports/floorplan.rpt w]
puts $report [format "%-22s %12.3f" die_width_um $die_width]
puts $report [format "%-22s %12.3f" die_height_um $die_height]
puts $report [format "%-22s %12d" core_rows $rows]
puts $report [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %12.1f" sram_area_um2 $footprints]
puts $report [format "%-22s %12.2f" utilization_pct $utilization]
puts $report [format "%-22s %12s" sized_die_um "$sized_width x $sized_height"]
puts $report [format "%-22s %12.3f" clock_pin_x_um $gap_middle]
foreach slot [lsort [dict keys $slots]] {
    lassign [sram_box $slot] lx ly
    puts $report [format "%-22s %12s" $slot "$lx $ly [[dict get $slots $slot] getOrient]"]
}
close $report

write_db $run_dir/3_floorplan.odb
