# ----------------------------------------------------------------------------
# eco.tcl : top timing repair on the extracted layout
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/clock.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
resume 11_antennas
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers [lmap net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net getName
}] Metal5-TopMetal1

set folder $reports/eco
file mkdir $folder
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/before.spef
read_spef $folder/before.spef
report_stage eco_before

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

# The tree stage hangs each memory's read clock on estimated wires, but the
# long branches of small buffers above the read registers are extracted
# with up to twice the capacitance that the estimate gives them, so the
# routed memories end further ahead than planned. A memory outside its range
# is moved here, on the extracted wires, to another tap, count of own
# buffers or size of the buffer at the pin, and its nets are routed again
# and extracted, for up to four rounds. A pairing in range on the present
# tap is taken first, because it leaves the tree's wires alone. Other taps
# count only where no sink below them ends later than the top's latest
# sink, and are ranked by the distance from the middle of the range plus
# what the new branch adds to the latest sink below the tap, because a
# small buffer with a long new branch slows every register under it.
#
# The timer estimates a new branch as a signal wire. For the trials it gets
# the clock wires' resistance and the capacitance per micron of the routed
# clock nets as extracted, which brought the trials within 0.015 ns of the
# routed offsets, against up to 0.045 ns with the signal wires' values. A
# pairing that was routed keeps its measured offset.
set block    [ord::get_db_block]
set measured [dict create]
set scene    [sta::cmd_scene]
set signal_rc [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
for {set round 1} {1} {incr round} {
  set length 0.0
  set capacitance 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    set length [expr {$length + [[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    set capacitance [expr {$capacitance + [sta::Net_wire_capacitance [get_nets [$net getName]] $scene max]}]
  }
  puts [format "ECO round %d: routed clock wires at %.3f fF/um" $round [expr {$capacitance / $length * 1e15}]]

  set inside_max [lindex [view_insertion $env(PARTITION_LIB)] 1]
  set top_latest [tcl::mathfunc::max {*}[lmap pin [spine_clock_pins] {arrival $pin}] \
    {*}[lmap pin [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"] -filter "name == clk"] {
      expr {[arrival $pin] + $inside_max}
    }]]

  set changes {}
  foreach memory [top_memories] {
    set name [$memory getName]
    lassign [dict get $memory_clock $name] least most
    lassign [memory_chain $memory] tap buffers
    set last $memory_buffer
    if {[llength $buffers]} {
      set last [[[lindex $buffers 0] getMaster] getName]
    }
    set offset [memory_offset $memory]
    dict set measured "$name [$tap getName] [llength $buffers] $last" $offset
    puts [format "ECO %s round %d: %.3f ns ahead of its read registers" $name $round $offset]
    if {$offset >= $least && $offset <= $most} continue
    if {$round > 4} {
      error "$name is still clocked [format %.3f $offset] ns ahead of its read registers"
    }

    # Trial buffers of another name leave the kept ones and their wires as
    # they are, so the extracted wires still hold once the trials are gone.
    set_wire_rc -signal -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
      -capacitance [expr {$capacitance / $length * 1e12}]
    set middle [expr {($least + $most) / 2.0}]
    set registers [read_registers $memory]
    set pin_name "$name/A_CLK"
    set home [[$memory findITerm A_CLK] getNet]
    set options {}
    foreach candidate [memory_taps $registers] {
      set net [lindex $candidate 1]
      set sinks [tree_sinks $net]
      set latest [tcl::mathfunc::max {*}[lmap pin $sinks {arrival $pin}]]
      move_memory_clock $memory $net trial
      for {set count 0} {$count <= 4} {incr count} {
        set sizes $memory_buffer
        if {$count} {
          set cell [add_memory_buffer $memory trial]
          set sizes $memory_buffer_sizes
        }
        foreach size $sizes {
          if {$count} {
            $cell swapMaster [[ord::get_db] findMaster $size]
          }
          set offset [expr {[earliest_arrival $registers] - [arrival [get_pins $pin_name]]}]
          set below [tcl::mathfunc::max {*}[lmap pin $sinks {arrival $pin}]]
          set key "$name [$net getName] $count $size"
          if {[dict exists $measured $key]} {
            set offset [dict get $measured $key]
          }
          set rank 2
          if {$offset >= $least && $offset <= $most && $below <= max($latest, $top_latest)} {
            set rank [expr {$net eq $tap ? 0 : 1}]
          }
          lappend options [list $rank [expr {abs($offset - $middle) + max(0.0, $below - $latest)}] $offset $net $count $size]
        }
        if {$count} {
          $cell swapMaster [[ord::get_db] findMaster $memory_buffer]
        }
        if {$offset < $least} break
      }
      move_memory_clock $memory $home trial
    }
    set_wire_rc -signal -resistance [expr {[lindex $signal_rc 0] * 1e-9}] -capacitance [expr {[lindex $signal_rc 1] * 1e6}]
    lassign [lindex [lsort -index 0 -integer [lsort -index 1 -real $options]] 0] rank cost offset net count size
    if {$net eq $tap && $count == [llength $buffers] && $size eq $last} {
      error "$name: no tap or count of own buffers brings it into its range"
    }
    puts [format "ECO %s: onto %s with %d buffers of its own (%s at the pin), %.3f ns ahead expected" \
      $name [$net getName] $count $size $offset]
    lappend changes $memory $net $count $size $tap [llength $buffers]
  }
  if {![llength $changes]} break

  # Only the nets whose pins changed lose their wires.
  global_route -start_incremental
  set touched {}
  foreach {memory net count size tap before} $changes {
    set clock_pin [$memory findITerm A_CLK]
    if {$net ne $tap} {
      move_memory_clock $memory $net
      lappend touched $net $tap
    } else {
      trim_memory_chain $memory $count
      if {$count == 0 || $before == 0} {
        lappend touched $tap
      }
    }
    while {[llength [lindex [memory_chain $memory] 1]] < $count} {
      add_memory_buffer $memory
    }
    if {$count} {
      set cell [lindex [memory_chain $memory] 1 0]
      $cell setDoNotTouch 0
      $cell setPlacementStatus PLACED
      $cell swapMaster [[ord::get_db] findMaster $size]
      lappend touched [[$cell findITerm A] getNet]
    }
    lappend touched [$clock_pin getNet]
    foreach buffer [lindex [memory_chain $memory] 1] {
      lappend touched [[$buffer findITerm X] getNet]
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clk_mem_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
    if {![dict exists $places $inst] || [dict get $places $inst] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $folder/memory_congestion.rpt
  if {[file exists $folder/memory_congestion.rpt]} {
    error "global routing overflows, see $folder/memory_congestion.rpt"
  }
  detailed_route -output_drc $folder/memory_violations.rpt -verbose 1
  set report [open $folder/memory_violations.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations} {
    error "$violations routing violations after moving the memory clocks, see $folder/memory_violations.rpt"
  }
  extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
  write_spef $folder/memory_clocks.spef
  read_spef $folder/memory_clocks.spef
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The chains of small repeaters on the broadcasts to u_part3 read about
# 0.8 ns slower extracted than on global routes, and repair on extracted
# wires found no step worth its area. Every repeater under buf_8 on a path
# into a partition with less than 1.05 ns of slack is made a buf_8, which
# restores the 1.0 ns that boundary paths keep. Changed nets lose their
# wires and are routed again around the others.
global_route -start_incremental
set upsized 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"] -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1.05} continue
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} break
    if {$strength < 8} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "ECO repeaters upsized on boundary paths: $upsized"
repair_timing -setup -setup_margin 0.0
hold_sample_nets 1
repair_timing -hold -hold_margin 0.05
hold_sample_nets 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
if {[file exists $folder/congestion.rpt]} {
  error "global routing overflows, see $folder/congestion.rpt"
}

detailed_route -output_drc $folder/violations.rpt -verbose 1
set report [open $folder/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations after the repair, see $folder/violations.rpt"
}
set antennas [check_antennas -report_file $folder/antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations after the repair, see $folder/antennas.rpt"
}

write_db $build/12_eco.odb
