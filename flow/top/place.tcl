# ----------------------------------------------------------------------------
# place.tcl : top global placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/common/control_tree.tcl
source flow/common/net_trees.tcl
resume 4_pdn

# Signals stay at or below TopMetal1, the grid owns TopMetal2.
set_routing_layers -signal Metal2-TopMetal1

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Read registers at their memory's data pins
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height 3780
set site_width 480
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# The two memories' reads take most of the cycle, so the register that a
# data output drives is held in the rows just outside that pin, beyond the
# floorplan's 10 um blockage along the pin edge. Placed freely, a register
# ended up to 120 um away, and repair put a buffer or an inverter pair on
# the pin (0.13 to 0.19 ns). Registers that do not fit in the first row go
# to the next. They are held before global placement, so that the placer
# puts no buffer on their pins.
set memory_pin_keepout 10000
set read_registers_held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rx_partition"} continue
  set macro_box [$inst getBBox]
  set rows_taken [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
      set load
    }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set first [expr {int(ceil(([$macro_box yMax] + $memory_pin_keepout - [$core yMin]) / double($row_height)))}]
      set step 1
    } else {
      set first [expr {int(floor(([$macro_box yMin] - $memory_pin_keepout - [$core yMin]) / double($row_height))) - 1}]
      set step -1
    }
    for {set row $first} {1} {incr row $step} {
      set free 1
      foreach span [expr {[dict exists $rows_taken $row] ? [dict get $rows_taken $row] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} break
    }
    set row_y [expr {[$core yMin] + $row * $row_height}]
    $register setOrient [dict get $row_orient $row_y]
    $register setLocation $x $row_y
    $register setPlacementStatus FIRM
    dict lappend rows_taken $row [list $x [expr {$x + $width + $site_width}]]
    incr read_registers_held
  }
}
puts "read registers at their memory pins: $read_registers_held"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The core reset and the scan enable are held until their trees are planned,
# since the timing-driven placer would string their buffers into chains.
foreach {label net} [control_nets] {
  hold_control_net $net
}

# The spine is sparsely filled, so a low density keeps each unit close to
# the pins and partitions that it serves.
global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Result registers at their pins
# ----------------------------------------------------------------------------

# The result stream is timed from the clk pin itself, with no latency
# credit, so each register that drives a result pin is held in the row of
# that pin on the west edge, before the scan chains are stitched by place,
# and drives the pin through one strong buffer. At 8.0 ns the registers are
# the two-drive flop and the buffer a buf_8, which take about 0.1 ns off the
# path from the clock pin.
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      error "$port is driven by $master, not by a register"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set result_ports [concat res_valid [lsort -dictionary [lmap port [get_ports res_data*] {get_full_name $port}]]]
set taken [dict create]
set result_registers {}
foreach port $result_ports {
  set register [port_register $port]
  if {[[$register getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    replace_cell [get_cells [$register getName]] sg13g2_sdfrbpq_2
  }
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
  set x [expr {[dict exists $taken $row] ? [dict get $taken $row] : [$core xMin] + 14 * $site_width}]
  set row_y [expr {[$core yMin] + $row * $row_height}]
  $register setOrient [dict get $row_orient $row_y]
  $register setLocation $x $row_y
  $register setPlacementStatus FIRM
  dict set taken $row [expr {$x + [[$register getMaster] getWidth] + $site_width}]
  lappend result_registers $register
}
puts "result registers at their pins: [llength $result_registers]"


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The port that clocks a register, traced back through buffers and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} return
    set cell [lindex $drivers 0]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_tie* $master]} {
      set input NULL
    } else {
      return
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

proc connect_chain {index start members} {
  global block
  # A chain never ends on a synchronizer's first stage, whose output may be
  # metastable when shift starts.
  if {[string match *meta_q* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  set previous $start
  foreach flop $members {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties the scan output low, and the tie's buffers go with it.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  remove_unloaded $tied
  $output connect $previous
  puts [format "scan chain %d: %d flops" $index [llength $members]]
}

proc net_at {iterm name} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Chains 0 to 7 leave the easternmost partition and return west along the
# spine, each in its own horizontal band, to their pins on the west edge.
set east_partition [lindex [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rx_partition"} continue
  list [lindex [$inst getLocation] 0] $inst
}]] end 1]
set spine [lsort -integer -index 1 [dict get $domains clk]]
set band_size [expr {int(ceil([llength $spine] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $spine [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set members [lmap entry [lsort -integer -decreasing -index 0 $band] {lindex $entry 2}]
  set start [net_at [$east_partition findITerm "scan_out\[$chain\]"] "scan_return_$chain"]
  connect_chain $chain $start $members
}

# Chain 8 holds the ring domain, ordered west to east.
set ring [lsort -integer -index 0 [dict get $domains ring_clk]]
set start [[$block findBTerm "scan_in\[8\]"] getNet]
connect_chain 8 $start [lmap entry $ring {lindex $entry 2}]

global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1 -incremental
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition reset branch
# ----------------------------------------------------------------------------

# The partitions time the synchronized reset as a clk input with a 4.0 ns
# budget. Hung on the core's own reset tree, or on a branch that repair then
# rebuilt, the far partitions sat behind some thirty slew buffers, and after
# the tree u_part3 kept only 0.38 ns. The four partition pins therefore get
# a chain of repeaters of their own, one under each partition's reset pin,
# fed from the root of the reset net ahead of synthesis' buffers, and the
# chain is held against later repair.
set partitions [lsort -index 0 -real [lmap partition [get_cells -filter "ref_name == rx_partition"] {
  set pin [$block findITerm "[get_full_name $partition]/rst_n"]
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMin] / double($micron)}] $pin
}]]
set root [[lindex $partitions 0 2] getNet]
hold_control_net $root 0
while {1} {
  set drivers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} break
  set root [[[lindex $drivers 0] findITerm A] getNet]
}

proc reset_repeater {name x y input} {
  global block micron
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_n]
  [$inst findITerm X] connect $net
  return $net
}

lassign [[lindex $drivers 0] getLocation] root_x root_y
set chain [reset_repeater partition_reset [expr {$root_x / double($micron)}] [expr {$root_y / double($micron)}] $root]
set held [list partition_reset]
set previous_x ""
foreach entry $partitions index {0 1 2 3} {
  lassign $entry x y pin
  # A repeater halfway between two partitions keeps each hop near 500 um,
  # since a full partition pitch reached 0.81 ns of slew at the last pin.
  if {$previous_x ne ""} {
    set chain [reset_repeater partition_reset_between_$index [expr {($previous_x + $x) / 2.0}] [expr {$y - 12.0}] $chain]
    lappend held partition_reset_between_$index
  }
  $pin disconnect
  set chain [reset_repeater partition_reset_$index $x [expr {$y - 12.0}] $chain]
  $pin connect $chain
  lappend held partition_reset_$index
  set previous_x $x
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets [lmap name $held {string cat $name _n}]]
puts "partition reset chain from [$root getName]"

# ----------------------------------------------------------------------------
# Control trees
# ----------------------------------------------------------------------------

# The partitions' reset chain stays on the core reset's root net, beside the
# planned tree of the top's own registers. The spine is 4,200 um long, so
# the levels above the third span up to 2,000 um, to keep the scan enable's
# way from its west port within eight buffers.
lappend control_tree_levels sg13g2_buf_16 2000
foreach {label net} [control_nets] {
  plan_control_tree $label $net [list partition_reset]
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

buffer_ports
# The buffers and both nets of each result bit are then held, because their
# hold against the mean clock arrival is met by clock-to-output alone (about
# 0.1 ns at the fast corner), and a repair margin would pad the very path
# that the pin's setup budget keeps short.
# The register's other loads (its scan neighbour) go behind a buffer of
# their own, so that hold repair of the scan path pads that branch and not
# the register's output.
set isolation [[ord::get_db] findMaster sg13g2_buf_1]
foreach port $result_ports index [lsearch -all $result_ports *] {
  set net [[$block findBTerm $port] getNet]
  set buffer [[$net getFirstOutput] getInst]
  replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
  set output [[$buffer findITerm A] getNet]
  set others [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
    set iterm
  }]
  if {[llength $others]} {
    set register [[$output getFirstOutput] getInst]
    lassign [$register getLocation] x y
    set branch [odb::dbInst_create $block $isolation result_scan_$index]
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $output
    set branch_net [odb::dbNet_create $block result_scan_${index}_n]
    [$branch findITerm X] connect $branch_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
  foreach held [list $net $output] {
    $held setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
}

# The broadcasts to the partitions cross up to 3 mm of spine. Repeaters every
# 400 um kept them above 1.0 ns, where repair of timing alone left chains of
# small inverters.
repair_design -max_wire_length 400

# Boundary paths must keep 1.0 ns of slack at this stage already, and
# legalisation takes some of it back, so setup is repaired to a 1.2 ns margin
# here rather than after the tree alone.
repair_timing -setup -setup_margin 1.2 -skip_last_gasp

# Repair still puts buffers between a result register and its pin's buffer,
# which the held net does not stop. They are taken out again here.
set bypassed 0
foreach port $result_ports {
  set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  while {1} {
    set middle [$input getNet]
    set driver [[$middle getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    $middle setDoNotTouch 0
    $upstream setDoNotTouch 0
    foreach iterm [$middle getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $middle
    incr bypassed
  }
  [$input getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
}
puts "result path buffers taken out: $bypassed"

write_db $build/5_gpl.odb
