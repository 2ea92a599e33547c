# -----------------------------------------------------------------------------
# floorplan.tcl : rx_partition outline, macro stack and rows
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl

read_verilog $build/synth.v
link_design $design
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Synthesized area
# =============================================================================

# Flops count at the area of their scan twins, which replace them before
# placement.
set logic_area  0.0
set macro_area  0.0
set cell_count  0
set buffer_tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^sg13g2_(buf|tie)} [$master getName]]} {
        incr buffer_tie_count
    } else {
        incr cell_count
    }
}
puts [format "FLOORPLAN cells %d (buffers and ties %d more)" $cell_count $buffer_tie_count]
puts [format "FLOORPLAN logic area with scan %.0f um2, macro area %.0f um2" $logic_area $macro_area]

# =============================================================================
# Outline
# =============================================================================

# The die equals the core, because the grid has no ring and the pins sit on
# the core edge. Utilization counts cells and macros against the core.
set row_height 3.78
set site_width 0.48
set width      $core_width
set height     $core_height
puts [format "FLOORPLAN core %.2f x %.2f um, utilization %.1f%%" $width $height \
          [expr {100.0 * ($logic_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
                     -core_area [list 0 0 $width $height] \
                     -site $kit_site

# Track pitches on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Macro stack
# =============================================================================

# The macros stand against the west edge. Each one's pins face the band that
# uses them, and the two middle macros stand back to back.
set free $height
foreach {prefix orient band} $macro_stack {
    set master [[find_macro $prefix] getMaster]
    set free [expr {$free - [$master getHeight] / double($dbu)}]
}
set free [expr {$free - $macro_gap}]

set top $height
foreach {prefix orient band} $macro_stack {
    set inst   [find_macro $prefix]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y      [expr {floor(($top - $macro_height) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "FLOORPLAN %-8s %s at y %.2f to %.2f" $prefix $orient $y [expr {$y + $macro_height}]]
    if {$band eq ""} {
        set top [expr {$y - $macro_gap}]
    } else {
        set band_height [expr {$free * [dict get $band_share $band]}]
        set top [expr {$y - $band_height}]
        puts [format "FLOORPLAN band %s %.1f um" $band $band_height]
    }
}

# Every macro must lie inside the core and clear of the others.
set core [$block getCoreArea]
set boxes {}
foreach {prefix orient band} $macro_stack {
    set box [[find_macro $prefix] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$prefix lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$prefix overlaps $other"
        }
    }
    lappend boxes $prefix $box
}

# Keep-outs: rows are cut around each macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set lane [trunk_lane]
puts [format "FLOORPLAN east strip %.1f um, trunk lane x %.2f to %.2f" \
    [expr {$width - [[[find_macro u_sbuf0] getBBox] xMax] / double($dbu)}] {*}$lane]

write_db $build/1_floorplan.odb
