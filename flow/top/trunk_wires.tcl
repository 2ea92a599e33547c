# ----------------------------------------------------------------------------
# trunk_wires.tcl : drawn clock trunk and H at the top
# ----------------------------------------------------------------------------

# The router narrows a wire of the trunk rule to the layer's default width
# where it meets a pin or a via onto a buffer, so the trunk, the hub and the
# two halves of the H are drawn here instead, at the rule's width on Metal5
# and TopMetal1 from pin to pin. Metal5 carries the runs east and west in the
# middle of a row, clear of the rails' via stacks, and TopMetal1 the long
# climbs, in the gaps between the grid's straps. Each buffer pin is reached
# by a Metal5 stub and a via stack.

set tech      [ord::get_db_tech]
set trunk_ndr [$block findNonDefaultRule $grade_trunk_rule]
set metal5    [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set rule_m5   [$trunk_ndr getLayerRule $metal5]
set rule_tm1  [$trunk_ndr getLayerRule $topmetal1]
set top_via   [$tech findVia TopVia1EWNS]

# ----------------------------------------------------------------------------
# Grid straps
# ----------------------------------------------------------------------------

# TopMetal1 straps, each with the stack of vias that joins it to every rail
# below it, as spans in x with their extent in y
set trunk_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getDY] < [$box getDX]} continue
      lappend trunk_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

proc strap_hit {x keepoff low high} {
  foreach strap $::trunk_straps {
    lassign $strap left right bottom top
    if {$top < $low || $bottom > $high} continue
    if {$x + $keepoff > $left && $x - $keepoff < $right} {
      return 1
    }
  }
  return 0
}

# A TopMetal1 column near x that keeps twice the layer's spacing from every
# strap between y0 and y1, in database units
proc trunk_column {x y0 y1} {
  set keepoff [expr {[$::rule_tm1 getSpacing] + [$::rule_tm1 getWidth] / 2}]
  set low  [expr {min($y0, $y1) - $keepoff}]
  set high [expr {max($y0, $y1) + $keepoff}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * 480}] [expr {$x - $step * 480}]] {
      if {![strap_hit $candidate $keepoff $low $high]} {
        return $candidate
      }
    }
  }
  error "no TopMetal1 column free near x [expr {$x / 1000.0}] um"
}

# An x near a pin where an upright Metal5 stub passes the rails clear of
# the straps' via stacks, looked for first on the side away from the cell's
# other pin
proc stub_x {x y direction} {
  set keepoff [expr {[$::rule_m5 getWidth] / 2 + [$::rule_m5 getSpacing] + 310}]
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$x + $direction * $step * 480}] [expr {$x - $direction * $step * 480}]] {
      if {![strap_hit $candidate $keepoff [expr {$y - 20000}] [expr {$y + 20000}]]} {
        return $candidate
      }
    }
  }
  error "no Metal5 stub free near x [expr {$x / 1000.0}] um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Middle of a pin's largest shape that takes a via, and whether it stands upright
proc trunk_pin_point {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      # A shape under 0.21 um cannot hold the via's Metal1 pad.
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

# Side of a pin away from the other signal pin of its cell
proc away_side {iterm} {
  set x [lindex [trunk_pin_point $iterm] 0]
  foreach other [[$iterm getInst] getITerms] {
    if {$other eq $iterm || !([$other isInputSignal] || [$other isOutputSignal])} continue
    return [expr {[lindex [trunk_pin_point $other] 0] > $x ? -1 : 1}]
  }
  return 1
}

# Via stack from Metal5 down to a pin, with a 0.2 by 0.72 um patch on each
# middle layer for the least metal area of 0.144 um2
proc trunk_stack_down {encoder upright} {
  foreach via {Via4_YY Via3_YY Via2_YY} patch {{-100 -360 100 360} {-360 -100 360 100} {-100 -360 100 360}} {
    $encoder addTechVia [[ord::get_db_tech] findVia $via]
    $encoder addRect {*}$patch
  }
  $encoder addTechVia [[ord::get_db_tech] findVia [expr {$upright ? "Via1_YY" : "Via1_XY"}]]
}

# ----------------------------------------------------------------------------
# Wire pieces
# ----------------------------------------------------------------------------

# From a junction at (x, y) on Metal5 up or down TopMetal1 at column x to
# y1, and the junction on Metal5 at the far end
proc trunk_climb {encoder junction x y y1} {
  $encoder newPath $junction FIXED $::rule_m5
  set foot [$encoder addTechVia $::top_via]
  $encoder newPath $foot FIXED $::rule_tm1
  $encoder addPoint $x $y1
  return [$encoder addTechVia $::top_via]
}

# From a junction at (x, y) to a pin: a Metal5 jog in the pin's row, and the
# stack down
proc trunk_land {encoder junction x y iterm} {
  lassign [trunk_pin_point $iterm] pin_x pin_y upright
  $encoder newPath $junction FIXED $::rule_m5
  if {$pin_y != $y} {
    error "landing on [[$iterm getInst] getName] off its row"
  }
  set landing $junction
  if {$pin_x != $x} {
    set landing [$encoder addPoint $pin_x $pin_y]
  }
  trunk_stack_down $encoder $upright
  $encoder addITerm $iterm

  # The load's diode, from the same landing along the row
  set load [[$iterm getInst] getName]
  if {[dict exists $::diode_of $load]} {
    set input [[dict get $::diode_of $load] findITerm A]
    lassign [trunk_pin_point $input] diode_x diode_y diode_upright
    $encoder newPath $landing FIXED $::rule_m5
    $encoder addPoint $diode_x $pin_y
    if {$diode_y != $pin_y} {
      $encoder addPoint $diode_x $diode_y
    }
    trunk_stack_down $encoder $diode_upright
    $encoder addITerm $input
  }
}

# The driver's end of a net: the stack down to the output pin, a jog in its
# row to a clear x, and an upright Metal5 stub or a TopMetal1 climb to the
# net's level. Returns the junction on the level and its x.
proc trunk_leave {encoder iterm level climb} {
  lassign [trunk_pin_point $iterm] pin_x pin_y upright
  $encoder newPath $::metal5 FIXED $::rule_m5
  set pin_junction [$encoder addPoint $pin_x $pin_y]
  if {$climb} {
    set x [trunk_column $pin_x $pin_y $level]
  } else {
    set x [stub_x $pin_x $pin_y [away_side $iterm]]
  }
  set turn $pin_junction
  if {$x != $pin_x} {
    set turn [$encoder addPoint $x $pin_y]
  }
  if {$climb} {
    set end [trunk_climb $encoder $turn $x $pin_y $level]
  } else {
    set end [$encoder addPoint $x $level]
  }
  $encoder newPath $pin_junction FIXED
  trunk_stack_down $encoder $upright
  $encoder addITerm $iterm
  return [list $end $x]
}

# A run along a level from a junction at x to every load of the net: each
# load has a stub or a climb from its own point on the run.
proc trunk_run {encoder junction x level loads} {
  set points {}
  foreach iterm $loads {
    lassign [trunk_pin_point $iterm] pin_x pin_y
    if {abs($pin_y - $level) > 20000} {
      set point [trunk_column $pin_x $level $pin_y]
      lappend points [list $point climb $iterm]
    } else {
      set point [stub_x $pin_x $pin_y [away_side $iterm]]
      lappend points [list $point stub $iterm]
    }
  }

  # West and east of the start, nearest first
  set reached {}
  foreach side {west east} {
    if {$side eq "west"} {
      set ordered [lsort -integer -decreasing -index 0 [lmap point $points {
        if {[lindex $point 0] >= $x} continue
        set point
      }]]
    } else {
      set ordered [lsort -integer -increasing -index 0 [lmap point $points {
        if {[lindex $point 0] < $x} continue
        set point
      }]]
    }
    set last $x
    set previous $junction
    foreach point $ordered {
      set point_x [lindex $point 0]
      if {$point_x != $last} {
        $encoder newPath $previous FIXED $::rule_m5
        set previous [$encoder addPoint $point_x $level]
        set last $point_x
      }
      lappend reached $previous $point
    }
  }

  # A climb ends in the middle of the row next to the pin's, on the level's
  # side, so that TopMetal1 stays clear of the partitions' edge, and a short
  # Metal5 stub takes it on to the pin.
  foreach {at point} $reached {
    lassign $point point_x kind iterm
    lassign [trunk_pin_point $iterm] pin_x pin_y
    if {$kind eq "climb"} {
      set height [[[$iterm getInst] getMaster] getHeight]
      set middle [expr {[lindex [[$iterm getInst] getLocation] 1] + $height / 2}]
      set end_y [expr {$pin_y > $level ? $middle - $height : $middle + $height}]
      set head [trunk_climb $encoder $at $point_x $level $end_y]
      set stub [stub_x $pin_x $pin_y [away_side $iterm]]
      $encoder newPath $head FIXED $::rule_m5
      if {$stub != $point_x} {
        $encoder addPoint $stub $end_y
      }
      set head [$encoder addPoint $stub $pin_y]
      set point_x $stub
    } else {
      $encoder newPath $at FIXED $::rule_m5
      set head [$encoder addPoint $point_x $pin_y]
    }
    trunk_land $encoder $head $point_x $pin_y $iterm
  }
}

proc trunk_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# A drawn net joins its loads through long Metal5 and TopMetal1 runs that the
# router leaves alone, so it cannot cure their antenna ratio. Each load gets
# a diode in the row beside its input, on the same landing.
set trunk_nets {clk clk_hub clk_half_west clk_half_east clk_trunk}
foreach inst [$block getInsts] {
  if {[regexp {^clk_repeater_[0-9]+$} [$inst getName]]} {
    lappend trunk_nets [string map {clk_repeater_ clk_trunk_} [$inst getName]]
  }
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_of [dict create]
foreach name $trunk_nets {
  foreach iterm [trunk_loads [$block findNet $name]] {
    set load [$iterm getInst]
    set box [$load getBBox]
    set diode [odb::dbInst_create $block $diode_master "[$load getName]_diode"]
    set pin_x [lindex [trunk_pin_point $iterm] 0]
    set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
    $diode setOrient [$load getOrient]
    $diode setLocation [expr {$east ? [$box xMax] : [$box xMin] - [$diode_master getWidth]}] [$box yMin]
    $diode setPlacementStatus FIRM
    set net [$block findNet $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    dict set diode_of [$load getName] $diode
  }
}
# The diodes are held before legalizing, so that a cell in a diode's place
# moves instead. A diode moved a row away was reached across a rail under a
# strap's via stack, which shorted to VSS.
detailed_placement
puts "GRT trunk diodes: [dict size $diode_of]"

proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driver"
  }
  return $driver
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The trunk's buffers share one row. Consecutive trunk nets run in the
# middle of the rows above and below it in turn, so that a net ending at a
# buffer's input never passes over the stub that leaves its output. The hub
# runs in the row under the arms, and the halves in the row above them.
set micron      [$block getDbUnitsPerMicron]
set row_height  [[[$block findInst clk_centre] getMaster] getHeight]
set row_low     [lindex [[$block findInst clk_centre] getLocation] 1]
set level_above [expr {$row_low + $row_height * 3 / 2}]
set level_below [expr {$row_low - $row_height / 2}]
set arm_low     [lindex [[$block findInst clk_arm_west] getLocation] 1]
set hub_level   [expr {$arm_low - $row_height / 2}]
set half_level  [expr {$arm_low + $row_height * 3 / 2}]

set trunk_drawn {}
proc trunk_begin {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no trunk net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend ::trunk_drawn $name
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  return [list $encoder $net]
}

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------

# The run leaves the Metal5 pin at the rule's width along the pin's row and
# drops onto the root's input.
lassign [trunk_begin clk] encoder net
set clock_port [$block findBTerm clk]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$encoder newPath $metal5 FIXED $rule_m5
set start [$encoder addPoint $pin_x $pin_y]
$encoder addBTerm $clock_port
trunk_run $encoder $start $pin_x $pin_y [trunk_loads $net]
$encoder end

# ----------------------------------------------------------------------------
# Root to the centre
# ----------------------------------------------------------------------------

# The root climbs on TopMetal1 beside the die's edge to the row above the
# trunk's buffers. Each later hop alternates below and above the row.
set hops [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^clk_repeater_[0-9]+$} [$inst getName]]} continue
  $inst getName
}]]
set level $level_above
foreach name [concat [lmap hop $hops {string map {clk_repeater_ clk_trunk_} $hop}] clk_trunk] {
  lassign [trunk_begin $name] encoder net
  set driver [trunk_driver $net]
  set climb [expr {[[$driver getInst] getName] eq "clk_root"}]
  lassign [trunk_leave $encoder $driver $level $climb] junction x
  trunk_run $encoder $junction $x $level [trunk_loads $net]
  $encoder end
  set level [expr {$level == $level_above ? $level_below : $level_above}]
}

# ----------------------------------------------------------------------------
# Hub and halves
# ----------------------------------------------------------------------------

# The hub climbs from the centre to its run under the arms, which feeds both
# arms and drops again on TopMetal1 to the spine's root. Each half runs just
# above its arm and climbs to the leaves on TopMetal1, because an upright
# Metal5 stub there would cut every Metal5 track in the crowded strip under
# the partitions' pins.
foreach name {clk_hub clk_half_west clk_half_east} level [list $hub_level $half_level $half_level] \
    climb {1 0 0} {
  lassign [trunk_begin $name] encoder net
  lassign [trunk_leave $encoder [trunk_driver $net] $level $climb] junction x
  trunk_run $encoder $junction $x $level [trunk_loads $net]
  $encoder end
}

foreach name $trunk_drawn {
  [$block findNet $name] setDoNotTouch 1
}
puts "GRT trunk drawn: $trunk_drawn"
