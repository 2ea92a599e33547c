# -----------------------------------------------------------------------------
# grt.tcl : rx_partition global routing and repair on its wires
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl

read_db $build/8_repair.odb

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# =============================================================================
# Grid vias under edge pins
# =============================================================================

# The grid was built after the pins, so the via stacks where TopMetal1 straps
# cross the edge rails overlap pins on Metal3 and Metal4. The stacks up to
# Metal5 that come within a spacing of a pin are taken out, and each rail
# keeps the stacks that stand clear of pins.
set block [ord::get_db_block]
set clearance [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set pin_boxes {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend pin_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![regexp {^via[1-4]_} [[$box getBlockVia] getName]]} {
                continue
            }
            foreach pin_box $pin_boxes {
                lassign $pin_box x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "GRT grid vias taken out under pins: $removed"
require_supplies

# =============================================================================
# Trunk wire
# =============================================================================

# The trunk is drawn here, because the router keeps Metal5 to its own
# direction. It runs north on Metal5 at double width in the middle of the
# lane, and leaves it at each buffer on a short Metal5 stub and a via stack.
# The router keeps wires drawn by script as they are.

# Middle of a pin's largest shape that takes a via, and whether it stands upright
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x0 y0
    set height [[$inst getMaster] getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    set best ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            # A shape under 0.21 um cannot hold the via's Metal1 pad.
            set area [expr {[$box getDX] * [$box getDY]}]
            if {min([$box getDX], [$box getDY]) < 210} {
                continue
            }
            if {$best eq "" || $area > $best_area} {
                set best $box
                set best_area $area
            }
        }
    }
    set x [expr {$x0 + ([$best xMin] + [$best xMax]) / 2}]
    set y [expr {([$best yMin] + [$best yMax]) / 2}]
    set y [expr {$mirrored ? $y0 + $height - $y : $y0 + $y}]
    return [list $x $y [expr {[$best getDY] > [$best getDX]}]]
}

# Via stack from Metal5 down to a pin, with a 0.2 by 0.72 um patch on each
# middle layer for the least metal area of 0.144 um2
proc stack_down {encoder upright} {
    foreach via {Via4_YY Via3_YY Via2_YY} patch {{-100 -360 100 360} {-360 -100 360 100} {-100 -360 100 360}} {
        $encoder addTechVia [[ord::get_db_tech] findVia $via]
        $encoder addRect {*}$patch
    }
    $encoder addTechVia [[ord::get_db_tech] findVia [expr {$upright ? "Via1_YY" : "Via1_XY"}]]
}

set tech  [ord::get_db_tech]
set net   [$block findNet clk_trunk]
set rule  [[$block findNonDefaultRule $grade_trunk_rule] getLayerRule [$tech findLayer Metal5]]
lassign [trunk_lane] lane_west lane_east
set trunk_x [expr {round(($lane_west + $lane_east) / 2.0 / 0.48) * 480}]

set root_pin [[$block findInst clk_root] findITerm X]
lassign [pin_point $root_pin] root_x root_y root_upright
set taps {}
foreach {band north south} $trunk_taps {
    set pin [[$block findInst clk_tap_$band] findITerm A]
    lappend taps [list $pin {*}[pin_point $pin]]
}
set taps [concat {*}[lsort -real -index 2 $taps]]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal5] ROUTED $rule
set root_junction [$encoder addPoint $root_x $root_y]
$encoder addPoint $trunk_x $root_y
set junctions {}
foreach {pin x y upright} $taps {
    lappend junctions [$encoder addPoint $trunk_x $y] $pin $x $y $upright
}
foreach {junction pin x y upright} $junctions {
    $encoder newPath $junction ROUTED $rule
    $encoder addPoint $x $y
    stack_down $encoder $upright
    $encoder addITerm $pin
}
$encoder newPath $root_junction ROUTED
stack_down $encoder $root_upright
$encoder addITerm $root_pin
$encoder end

# =============================================================================
# Route
# =============================================================================

# The trunk keeps to Metal5 through the lane. A reset tree net that crossed
# the lane on Metal5 once made the router move 13.4 um of the drawn trunk
# down to Metal4.
set_routing_layers -signal $signal_layers
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers clk_trunk Metal5-Metal5
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where gcells overflow.
set reports $build/reports/grt
file mkdir $reports
proc require_no_overflow {report} {
    if {[file exists $report]} {
        error "global routing overflows, see $report"
    }
}
file delete $reports/congestion.rpt $reports/congestion_incremental.rpt
global_route -congestion_iterations 200 -congestion_report_file $reports/congestion.rpt
require_no_overflow $reports/congestion.rpt

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 200 -congestion_report_file $reports/congestion_incremental.rpt

# The incremental pass reroutes only the nets that repair touched, and can
# leave a gcell edge one track over among the port wires at the south edge.
# A full reroute of the repaired netlist then spreads the neighbours as well.
if {[file exists $reports/congestion_incremental.rpt]} {
    file delete $reports/congestion_reroute.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_iterations 200 -congestion_report_file $reports/congestion_reroute.rpt
    require_no_overflow $reports/congestion_reroute.rpt
}

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_stage grt

write_db $build/9_grt.odb
