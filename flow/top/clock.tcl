# ----------------------------------------------------------------------------
# clock.tcl : clock cells, arrivals and memory leaves at the top
# ----------------------------------------------------------------------------

set trunk_cell sg13g2_buf_16

# Middle of a pin's shapes in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc clock_cell {name x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_cell
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {driver name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# Onto the nearest row and site, in the row's orientation, and held there
proc hold_in_row {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance [expr {abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign [$best getOrigin] row_x row_y
  set site [[$best getSite] getWidth]
  set x [expr {$row_x + round(($x - $row_x) / double($site)) * $site}]

  # The spare islands are fixed before the tree, so a held cell steps along
  # its row, nearest first, until it clears them.
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set spares {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$other getName]]} {
      set box [$other getBBox]
      if {[$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
        lappend spares [list [$box xMin] [$box xMax]]
      }
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear 1
      foreach span $spares {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {$clear} {
      set x $candidate
      break
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Buffers put in series ahead of a cell's input, next to the cell
proc delay_ahead_of {cell name count} {
  lassign [$cell getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$cell findITerm A]
  $cell setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    set delay [clock_cell ${name}_$index [expr {$x / double($micron)}] [expr {$y / double($micron)}] $::delay_cell]
    set upstream [$input getNet]
    set held [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    $input disconnect
    [$delay findITerm A] connect $upstream
    $upstream setDoNotTouch $held
    clock_net $delay ${name}_${index}_n [list $input]
    set input [$delay findITerm A]
  }
  $cell setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Partition insertion
# ----------------------------------------------------------------------------

# Shortest and longest clock path inside the partition, from its timing
# view, at the table's entry for a 0.1 ns edge at the clock pin
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;.*?values\\(\"(\[^\"\]*)\"" $text -> values]} {
      error "$lib has no $type"
    }
    lappend found [lindex [split $values ,] 3]
  }
  return $found
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# Clock pins of clk's registers at the top, macros and spares left out.
# Spare flops hold no data, and their tied clock gate leaves them unclocked
# for the flow's timer.
proc spine_clock_pins {} {
  set block [ord::get_db_block]
  lmap pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set pin
  }
}

# Driver of a port, through buffers and inverters
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Registers that drive the result pins
proc result_port_registers {} {
  lmap port [get_ports {res_valid res_data*}] {
    set register [port_driver [get_full_name $port]]
    if {$register eq "" || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
      error "[get_full_name $port] is driven by [expr {$register eq "" ? "nothing" : [[$register getMaster] getName]}]"
    }
    $register getName
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the spine's registers and at the partitions' registers
proc spine_and_partitions {inside} {
  set spine [mean [lmap pin [spine_clock_pins] {arrival $pin}]]
  set middle [mean $inside]
  set partitions [mean [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"] -filter "name == clk"] {
    expr {[arrival $pin] + $middle}
  }]]
  list $spine $partitions
}

# ----------------------------------------------------------------------------
# Memory leaves
# ----------------------------------------------------------------------------

# Least and most offset of each memory's read clock ahead of its earliest
# read register. u_comb reads in 7.43 ns and u_prof in 7.22 ns.
set memory_clock {
  u_comb.u_mem {0.25 0.32}
  u_prof.u_mem {0.15 0.30}
}
set memory_buffer sg13g2_buf_2
set memory_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8

proc top_memories {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rx_partition"} continue
    set inst
  }
}

# The read-data registers of a memory are the flops whose D input its data
# outputs reach through buffers, inverters and delay cells alone.
proc read_registers {macro} {
  set registers {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  lsort -unique $registers
}

# A leaf is gated where its way back to the clock pin passes a clock gate.
proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc earliest_arrival {registers} {
  tcl::mathfunc::min {*}[lmap register $registers {arrival [get_pins [$register getName]/CLK]}]
}

# Nets of the tree above the read registers' leaves that can take one more
# load, each with the arrival at its driver. Gated leaves and the held trunk
# nets are passed over.
proc memory_taps {registers} {
  set taps {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {[gated $net]} continue
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
      if {[$net getFirstOutput] eq "NULL"} break
      if {[input_count $net] + 1 > $::tree_cluster_size || [$net isDoNotTouch]} continue
      if {[lsearch -exact -index 1 $taps $net] < 0} {
        lappend taps [list [arrival [get_pins [[[$net getFirstOutput] getInst] getName]/X]] $net]
      }
    }
  }
  return $taps
}

# Clock pins that a tree net reaches through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output ne "" && [regexp {^sg13g2_(buf_|slgcp)} [[$inst getMaster] getName]]} {
        lappend pending $output
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# The net that a memory's read clock hangs on, and its own buffers, the one
# at the pin first. Trial buffers carry another prefix than the kept ones.
proc memory_chain {memory {kind clk_mem}} {
  set prefix "${kind}_[string map {. _} [$memory getName]]_"
  set buffers {}
  set net [[$memory findITerm A_CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [string match $prefix* [[$driver getInst] getName]]} {
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $net $buffers
}

# One more small buffer of the memory's own beside its clock pin, on the
# side of the pin away from the macro
proc add_memory_buffer {memory {kind clk_mem}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set clock_pin [$memory findITerm A_CLK]
  lassign [pin_centre $clock_pin] pin_x pin_y
  set box [$memory getBBox]
  set side [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0 / $micron ? 12.0 : -16.0}]
  set count [llength [lindex [memory_chain $memory $kind] 1]]
  set cell [clock_cell "${kind}_[string map {. _} [$memory getName]]_$count" $pin_x \
    [expr {$pin_y + $side + 4.0 * $count}] $::memory_buffer]
  set upstream [$clock_pin getNet]
  $clock_pin disconnect
  [$cell findITerm A] connect $upstream
  set own [odb::dbNet_create $block "[$cell getName]_n"]
  $own setSigType CLOCK
  [$cell findITerm X] connect $own
  $clock_pin connect $own
  return $cell
}

# The memory's own buffers taken out from the pin's end until count are
# left
proc trim_memory_chain {memory count {kind clk_mem}} {
  set clock_pin [$memory findITerm A_CLK]
  set buffers [lindex [memory_chain $memory $kind] 1]
  foreach buffer [lrange $buffers 0 end-$count] {
    set own [$clock_pin getNet]
    set upstream [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    $clock_pin connect $upstream
  }
}

# The memory's clock pin moved onto a net, without buffers of its own
proc move_memory_clock {memory net {kind clk_mem}} {
  trim_memory_chain $memory 0 $kind
  set clock_pin [$memory findITerm A_CLK]
  if {[$clock_pin getNet] ne $net} {
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $net
  }
}

proc memory_offset {memory} {
  expr {[earliest_arrival [read_registers $memory]] - [arrival [get_pins [$memory getName]/A_CLK]]}
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Arrivals at the partition pins, the partitions' registers by their view,
# the spine's registers, the result registers and each memory against its
# read registers, at the session's corner
proc report_clock_arrivals {inside file} {
  lassign $inside inside_min inside_max
  set out [open $file w]
  set lowest 1e9
  set highest -1e9

  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"] -filter "name == clk"] {
    set at [arrival $pin]
    puts $out [format "%-28s pin %6.3f  registers %6.3f to %6.3f" [get_full_name $pin] $at \
      [expr {$at + $inside_min}] [expr {$at + $inside_max}]]
    set lowest  [expr {min($lowest, $at + $inside_min)}]
    set highest [expr {max($highest, $at + $inside_max)}]
  }

  set times [lmap pin [spine_clock_pins] {arrival $pin}]
  set spine_min [tcl::mathfunc::min {*}$times]
  set spine_max [tcl::mathfunc::max {*}$times]
  puts $out [format "%-28s %6.3f to %6.3f, mean %6.3f, %d registers" spine $spine_min $spine_max [mean $times] [llength $times]]
  set lowest  [expr {min($lowest, $spine_min)}]
  set highest [expr {max($highest, $spine_max)}]

  set result [lmap name [result_port_registers] {arrival [get_pins $name/CLK]}]
  if {[llength $result]} {
    puts $out [format "%-28s %6.3f to %6.3f" result [tcl::mathfunc::min {*}$result] [tcl::mathfunc::max {*}$result]]
  }

  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rx_partition"} continue
    set reads [lmap register [read_registers $inst] {arrival [get_pins [$register getName]/CLK]}]
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set memory [arrival [get_pins [$inst getName]/$name]]
      puts $out [format "%-28s %6.3f, read registers %6.3f to %6.3f" [$inst getName]/$name $memory \
        [tcl::mathfunc::min {*}$reads] [tcl::mathfunc::max {*}$reads]]
      set lowest  [expr {min($lowest, $memory)}]
      set highest [expr {max($highest, $memory)}]
    }
  }

  puts $out [format "%-28s %6.3f" "skew across hierarchy" [expr {$highest - $lowest}]]
  puts $out [format "%-28s %6.3f" "latest register" $highest]
  close $out
  set file [open $file]
  puts [read $file]
  close $file
}
