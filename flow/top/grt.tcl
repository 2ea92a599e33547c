# ----------------------------------------------------------------------------
# grt.tcl : top antenna diodes, global routing and repair
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/clock.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
resume 7_repair
set_propagated_clock [all_clocks]

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition's abstract states only the metal inside its edge, so a long
# top wire into a partition input, or out of a partition output into a top
# gate, can break the antenna rule in the GDS while the checker passes. A
# diode goes in the row beside each partition input, and beside each top
# gate that a partition output drives.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode micron diodes
  set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rx_partition"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      set y [expr {$y * $micron < ([$box yMin] + [$box yMax]) / 2 ? $y - 6.0 : $y + 2.0}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net [expr {$x / double($micron)}] [expr {$y / double($micron)}]
    }
  }
}
puts "GRT partition diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Partition clock stubs
# ----------------------------------------------------------------------------

# The partition's clock pin reaches 0.36 um below its edge and lies off the
# top's Metal4 tracks, and the router found no way into it. Each leaf
# buffer's output is therefore wired to its partition pin here: a via stack
# from the buffer pin to Metal3, a Metal3 jog to the pin's column and Metal4
# up into the pin. The router keeps wires drawn by script as they are.
set tech [ord::get_db_tech]

# Middle of a pin's largest shape that takes a via, and whether it stands upright
proc via_point {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {min([$box getDX], [$box getDY]) < 210} continue
      set area [expr {[$box getDX] * [$box getDY]}]
      if {$best eq "" || $area > $best_area} {
        set best [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set best_area $area
      }
    }
  }
  $transform apply $best
  list [expr {([$best xMin] + [$best xMax]) / 2}] [expr {([$best yMin] + [$best yMax]) / 2}] \
    [expr {[$best dy] > [$best dx]}]
}

foreach index {0 1 2 3} {
  set net   [$block findNet clk_partition_$index]
  set leaf  [[$block findInst clk_leaf_$index] findITerm X]
  set pin   [lindex [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rx_partition"} continue
    set iterm
  }] 0]
  lassign [via_point $leaf] start_x start_y upright
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $start_x $start_y
  $encoder addITerm $leaf
  $encoder addTechVia [$tech findVia [expr {$upright ? "Via1_YY" : "Via1_XY"}]]
  $encoder addRect -100 -360 100 360
  $encoder addTechVia [$tech findVia Via2_YY]
  $encoder addPoint $pin_x $start_y
  $encoder addTechVia [$tech findVia Via3_YY]
  $encoder addPoint $pin_x $pin_y
  $encoder addITerm $pin
  $encoder end
  $net setDoNotTouch 1
}
puts "GRT partition clock stubs drawn"

source flow/top/trunk_wires.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Clock nets above the leaves route on the trunk layers, everything else up
# to TopMetal1. The partitions' abstracts block every layer up to TopMetal1,
# so no top wire crosses them.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net getName
}] Metal5-TopMetal1

# Metal5 holds the drawn trunk and few other wires, so it keeps most of its
# tracks for the crowded strip under the partitions' pins.
set layer_adjustment {
  Metal2    0.20
  Metal3    0.20
  Metal4    0.05
  Metal5    0.05
  TopMetal1 0.10
}
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where gcells overflow.
set folder $reports/grt
file mkdir $folder
proc require_no_overflow {report} {
  if {[file exists $report]} {
    error "global routing overflows, see $report"
  }
}
file delete $folder/congestion.rpt $folder/congestion_incremental.rpt
global_route -congestion_iterations 100 -congestion_report_file $folder/congestion.rpt
require_no_overflow $folder/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design

# The routed wires cost the long broadcasts to the far partitions about
# 0.6 ns, which took them below the 1.0 ns that boundary paths keep, so setup
# is repaired to that margin here, with 0.2 ns more for extraction.
repair_timing -setup -setup_margin 1.2
hold_sample_nets 1
repair_timing -hold -hold_margin 0.1
hold_sample_nets 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion_incremental.rpt

# The incremental pass reroutes only the nets that repair touched, and can
# leave a gcell edge one track over among the loop's profile sums. A full
# reroute of the repaired netlist then spreads the neighbours as well.
if {[file exists $folder/congestion_incremental.rpt]} {
  file delete $folder/congestion_reroute.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_iterations 100 -congestion_report_file $folder/congestion_reroute.rpt
  require_no_overflow $folder/congestion_reroute.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db $build/8_grt.odb

estimate_parasitics -global_routing
report_stage grt
report_clock_arrivals [view_insertion $env(PARTITION_LIB)] $folder/clock.txt
