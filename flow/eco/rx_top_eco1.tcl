# ----------------------------------------------------------------------------
# rx_top_eco1.tcl : reliability class ECO on the routed top
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
read_db $env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers [lmap net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net getName
}] Metal5-TopMetal1

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set folder $reports/eco
file mkdir $folder
set log [open $folder/changes.txt w]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Registers by their RTL names, without the escapes and the suffix that
# synthesis gives them
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set plain [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
  dict lappend registers $plain $inst
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "ECO: no single register named $name"
  }
  dict get $::registers $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# A net traced back through repeaters to the net that they repeat
proc source_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The input of a two-input gate that does not repeat the given net
proc other_input {inst net} {
  set others {}
  set inputs [input_nets $inst]
  dict for {pin input} $inputs {
    if {[source_net $input] ne $net} {
      lappend others $pin $input
    }
  }
  if {[dict size $inputs] != 2 || [llength $others] != 2} {
    error "ECO: [$inst getName] is not a two-input gate on [$net getName]"
  }
  return $others
}

proc new_cell {master name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  puts $::log "added $name $master"
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Start figures
# ----------------------------------------------------------------------------

set start_cells [llength [$block getInsts]]
set start_nets  [llength [$block getNets]]
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/start.spef
read_spef $folder/start.spef
report_stage eco_start

global_route -start_incremental

# ----------------------------------------------------------------------------
# Class gates
# ----------------------------------------------------------------------------

# min(Q(4) >> 7, 7) is Q(4) bits 9:7, all ones once bit 10 is set.
set share_top [[[register "u_loop.share_common_q\[10\]"] findITerm Q] getNet]
set touched [list $share_top]
foreach bit {7 8 9} {
  set share [[[register "u_loop.share_common_q\[$bit\]"] findITerm Q] getNet]
  set gate [new_cell sg13g2_or2_2 eco_class_$bit]
  set class($bit) [new_net eco_class_${bit}_y]
  connect $gate A $share_top
  connect $gate B $share
  connect $gate X $class($bit)
  lappend touched $share
}

# ----------------------------------------------------------------------------
# Data selects
# ----------------------------------------------------------------------------

# Each register of bits 9:7 keeps its clock, reset and chain. Its present D
# input (the value that it keeps or shifts in, since the beat's bits were
# zero) goes to A1 of a new mux, the class to A0, and the mux selects A0 in
# the cycle that the register loads the beat.
proc insert_select {name flop bit keep_net held_net} {
  set mux [new_cell sg13g2_mux2_1 $name]
  set data [new_net ${name}_d]
  connect $mux A0 $::class($bit)
  connect $mux A1 $held_net
  connect $mux X $data
  connect $flop D $data
  lappend ::selects $mux $flop
  dict lappend ::keeps [source_net $keep_net] [list $mux $keep_net]
  lappend ::touched $held_net
  puts $::log "select [$flop getName] keep [$keep_net getName] held [$held_net getName]"
}
set selects {}
set keeps {}

# Queue entries 0 to 2 shift the next entry in: D = keep & next.
foreach entry {0 1 2} {
  foreach bit {7 8 9} {
    set flop [register "u_result.g_entry\[$entry\].word_q\[$bit\]"]
    set next [[[register "u_result.g_entry\[[expr {$entry + 1}]\].word_q\[$bit\]"] findITerm Q] getNet]
    set held [[$flop findITerm D] getNet]
    set gate [driver_of $held]
    if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
      error "ECO: [$flop getName] is driven by [[$gate getMaster] getName], not an AND"
    }
    insert_select eco_entry${entry}_$bit $flop $bit [lindex [other_input $gate $next] 1] $held
  }
}

# Entry 3 loads zero when it is not filled. Its fill select is taken from
# the overrun flag's bit of the same entry: D = !keep & overrun_q.
set template [driver_of [[[register "u_result.g_entry\[3\].word_q\[5\]"] findITerm D] getNet]]
set overrun  [[[register u_result.overrun_q] findITerm Q] getNet]
lassign [other_input $template $overrun] select_pin select_net
set template_master [[$template getMaster] getName]
if {![string match sg13g2_nor2b_* $template_master] || $select_pin ne "A"} {
  error "ECO: entry 3 bit 5 is $template_master with the flag off B_N"
}
foreach bit {7 8 9} {
  set flop [register "u_result.g_entry\[3\].word_q\[$bit\]"]
  insert_select eco_entry3_$bit $flop $bit $select_net [[$flop findITerm D] getNet]
}

# LAST_LOW keeps its value outside a result: D = keep & own Q.
foreach bit {7 8 9} {
  set flop [register "u_regs.last_low_q\[$bit\]"]
  set held [[$flop findITerm D] getNet]
  set gate [driver_of $held]
  if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    error "ECO: [$flop getName] is driven by [[$gate getMaster] getName], not an AND"
  }
  insert_select eco_last_low_$bit $flop $bit [lindex [other_input $gate [[$flop findITerm Q] getNet]] 1] $held
}

# ----------------------------------------------------------------------------
# Placement into fill
# ----------------------------------------------------------------------------

# Fill cells by row, in x order: {x width name}
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Each new cell takes the run of abutting fill cells nearest its target that
# is wide enough, an exact fit first. Only the fill under it gives way, and
# the rest of the run is filled again at the end.
proc place_in_fill {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y cells} $::rows {
    if {abs($y - $ty) > 40 * $::row_height} continue
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] x0
      set end $x0
      set taken 0
      for {set last $first} {$last < $count && $taken < $width} {incr last} {
        lassign [lindex $cells $last] x w
        if {$x != $end} break
        set end [expr {$x + $w}]
        set taken [expr {$end - $x0}]
      }
      if {$taken < $width} continue
      set cost [expr {abs($x0 - $tx) + abs($y - $ty) + 20 * ($taken - $width)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first [expr {$last - 1}] $x0]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no fill run for [$inst getName]"
  }
  lassign $best cost y first last x0
  set cells [dict get $::rows $y]
  foreach cell [lrange $cells $first $last] {
    set fill [$::block findInst [lindex $cell 2]]
    puts $::log "removed [lindex $cell 2] [[$fill getMaster] getName]"
    lappend ::removed [lindex $cell 2]
    odb::dbInst_destroy $fill
  }
  dict set ::rows $y [lreplace $cells $first $last]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  puts $::log [format "placed %s at %.2f %.2f" [$inst getName] [expr {$x0 / double($::micron)}] [expr {$y / double($::micron)}]]
}
set removed {}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each mux beside its register
foreach {mux flop} $selects {
  place_in_fill $mux {*}[centre_of $flop]
}

# Each class gate at the middle of its sources and loads
foreach bit {7 8 9} {
  set gate [$block findInst eco_class_$bit]
  set xs {}
  set ys {}
  foreach net [list $share_top [[$gate findITerm B] getNet] $class($bit)] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate} continue
      lassign [centre_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  place_in_fill $gate [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}
# The kit's fanout limit of 8 holds on every net that gains a load.
proc input_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# The nets that carry a signal through repeaters and inverter pairs, from
# the tree's root down
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return ""
}

proc repeated_nets {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    set flip [repeater $driver]
    if {$flip eq ""} break
    set upstream [[lindex [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0] getNet]
    set net $upstream
    set inverted [expr {$inverted ^ $flip}]
  }
  set pending [list $net $inverted]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set flip [repeater $inst]
      if {$flip eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet] [expr {$inverted ^ $flip}]
        }
      }
    }
  }
  return $nets
}

# One buffer, placed among the new loads, takes them from the net of the
# repeater tree that has room and lies nearest to them.
proc buffer_loads {signal iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
  set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
  set best ""
  foreach net [repeated_nets $signal] {
    if {[input_count $net] >= 8} continue
    lassign [centre_of [driver_of $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "ECO: no net of [$signal getName]'s tree has room for a load"
  }
  set name eco_fanout_[llength $::buffers]
  set buffer [new_cell sg13g2_buf_2 $name]
  set branch [new_net ${name}_x]
  connect $buffer A [lindex $best 1]
  connect $buffer X $branch
  foreach iterm $iterms {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
  }
  place_in_fill $buffer $x $y
  lappend ::buffers $name
  lappend ::touched [lindex $best 1] $branch
  puts $::log "buffered [llength $iterms] new loads of [$signal getName] from [[lindex $best 1] getName]"
}
set buffers {}

# Selects straight onto their keep nets where these have room
dict for {signal members} $keeps {
  set room 1
  foreach member $members {
    lassign $member mux keep
    dict incr count $keep
  }
  dict for {keep added} $count {
    if {[input_count $keep] + $added > 8} {
      set room 0
    }
  }
  unset count
  if {$room} {
    foreach member $members {
      lassign $member mux keep
      connect $mux S $keep
      lappend touched $keep
    }
  } else {
    foreach member $members {
      lassign $member mux keep
      connect $mux S $keep
    }
    buffer_loads $signal [lmap member $members {[lindex $member 0] findITerm S}]
  }
}

# The class gates' common input
if {[input_count $share_top] > 8} {
  buffer_loads $share_top [lmap bit {7 8 9} {[$block findInst eco_class_$bit] findITerm A}]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
if {[file exists $folder/congestion.rpt]} {
  error "global routing overflows, see $folder/congestion.rpt"
}
detailed_route -output_drc $folder/violations.rpt -verbose 1
set report [open $folder/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations after the ECO, see $folder/violations.rpt"
}
set antennas [check_antennas -report_file $folder/antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations after the ECO, see $folder/antennas.rpt"
}

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/routed.spef
read_spef $folder/routed.spef
report_stage eco_routed
set changed [get_pins -of_objects [get_cells [lmap {mux flop} $selects {$flop getName}]] -filter "name == D"]
foreach corner {slow fast} {
  report_checks -to $changed -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $folder/setup_$corner.rpt
  report_checks -to $changed -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $folder/hold_$corner.rpt
  puts $log [format "%s setup %s hold %s" $corner [worst_path_slack -to $changed -path_delay max -corner $corner] \
    [worst_path_slack -to $changed -path_delay min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

# ----------------------------------------------------------------------------
# Fill and final layout
# ----------------------------------------------------------------------------

set before_fill [llength [$block getInsts]]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts $log "fill removed [llength $removed], fill added [expr {[llength [$block getInsts]] - $before_fill}]"
puts $log "cells at start $start_cells, at end [llength [$block getInsts]]"
close $log

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
