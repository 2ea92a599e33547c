# ----------------------------------------------------------------------------
# pins.tcl : top pins on the west and north edges
# ----------------------------------------------------------------------------

source flow/top/load.tcl
resume 1_floorplan

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]

proc port_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The clock takes the southwest corner, next to the SoC's clock buffer.
# The ring, the resets, the result stream and the scan ports follow
# northwards at a fixed pitch, all inside the spine.
set west_pitch 4.0
set west_order [list clk rst_n ring_clk ring_rst_n ring_si ring_en ring_upd ring_so \
  res_valid res_ready {*}[port_bits res_data*] scan_en scan_mode \
  {*}[port_bits scan_in*] {*}[port_bits scan_out*]]
# The clock pin is on Metal5, the trunk's own layer, so that the trunk
# leaves the pin without a run on the lower layers.
set y 20.0
foreach name $west_order {
  set layer [expr {$name eq "clk" ? "Metal5" : "Metal3"}]
  set size  [expr {$name eq "clk" ? {1.0 0.8} : {1.0 0.3}}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Each sample bit sits straight above the partition pin that it feeds.
foreach name [port_bits smp_data*] {
  set x ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rx_partition"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      break
    }
  }
  if {$x eq ""} {
    error "$name reaches no partition"
  }
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
}

# smp_valid comes down the centre channel to the sequencer.
set west_of_centre [$block findInst u_part1]
set east_of_centre [$block findInst u_part2]
set channel_x [expr {([[$west_of_centre getBBox] xMax] + [[$east_of_centre getBBox] xMin]) / 2.0 / $micron}]
place_pin -pin_name smp_valid -layer Metal4 -location [list $channel_x $die_height] -pin_size {0.3 1.0} -force_to_die_boundary

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_db $build/2_pins.odb
