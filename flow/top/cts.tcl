# ----------------------------------------------------------------------------
# cts.tcl : top clock trunk, partition H and spine tree
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/top/clock.tcl
source flow/common/spares.tcl
resume 5_place

set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
create_ndr {*}$grade_trunk_ndr

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

set spare_gates [detach_spare_gates]
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rx_partition"} {
    lappend partition_pins [list [lindex [pin_centre $iterm] 0] $iterm]
  } else {
    lappend spine_sinks $iterm
  }
}
set partition_pins [lmap entry [lsort -real -index 0 $partition_pins] {lindex $entry 1}]
if {[llength $partition_pins] != 4} {
  error "clk reaches [llength $partition_pins] partitions, expected four"
}

set partition_y [lindex [pin_centre [lindex $partition_pins 0]] 1]
set pin_x [lmap iterm $partition_pins {lindex [pin_centre $iterm] 0}]
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]

set memory_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "rx_partition"} {
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax] / double($micron))}]
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk rises beside the clock pin and runs east at mid-spine height,
# clear of the memories' pin keep-out, to the centre of the four partition
# clock pins. Repeaters split it into runs of about 900 um, so that its
# slew stays well inside the clock limit.
set trunk_y    [expr {($memory_top + 10.0 + $partition_y) / 2.0}]
set trunk_span 900.0
set core       [$block getCoreArea]
set root_x     [expr {[$core xMin] / double($micron) + 1.0}]
set root_y     [expr {[$core yMin] / double($micron)}]

set root [clock_cell clk_root $root_x $root_y]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net

set hops [expr {int(ceil(($centre_x - $root_x) / $trunk_span))}]
set driver $root
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr {$root_x + $hop * ($centre_x - $root_x) / $hops}]
  set repeater [clock_cell clk_repeater_$hop $x $trunk_y]
  clock_net $driver clk_trunk_$hop [list [$repeater findITerm A]]
  set driver $repeater
}
set centre [clock_cell clk_centre $centre_x $trunk_y]
clock_net $driver clk_trunk [list [$centre findITerm A]]

# ----------------------------------------------------------------------------
# Partition H
# ----------------------------------------------------------------------------

# Two arms at the middle of each pair of partition pins, and one leaf
# buffer in the row under every partition clock pin. Every partition sees
# the same cells and the same arm length.
set arm_y  [expr {$partition_y - 40.0}]
set leaf_y [expr {$partition_y - 8.0}]
set arms {}
foreach side {west east} first {0 2} {
  set arm_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2.0}]
  set arm [clock_cell clk_arm_$side $arm_x $arm_y]
  set leaves {}
  foreach index [list $first [expr {$first + 1}]] {
    set leaf [clock_cell clk_leaf_$index [lindex $pin_x $index] $leaf_y]
    clock_net $leaf clk_partition_$index [list [lindex $partition_pins $index]]
    lappend leaves [$leaf findITerm A]
  }
  clock_net $arm clk_half_$side $leaves
  lappend arms $arm
}

# ----------------------------------------------------------------------------
# Spine root
# ----------------------------------------------------------------------------

# The spine's own tree starts at the middle of its sinks and hangs on the
# centre buffer beside the arms.
set sum_x 0.0
set sum_y 0.0
foreach iterm $spine_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set spine_x [expr {$sum_x / [llength $spine_sinks] / $micron}]
set spine_y [expr {$sum_y / [llength $spine_sinks] / $micron}]
set spine_root [clock_cell clk_spine_root $spine_x $spine_y]
clock_net $spine_root clk_spine $spine_sinks

clock_net $centre clk_hub [list [[lindex $arms 0] findITerm A] [[lindex $arms 1] findITerm A] [$spine_root findITerm A]]

# The trunk's cells are put on rows by hand and held before legalizing, so
# that the cells of one level share a row, as the drawn trunk expects.
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    hold_in_row $inst
  }
}
detailed_placement
set trunk_cells [lmap inst [$block getInsts] {
  if {![string match clk_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst getName
}]
set trunk_nets [list clk clk_trunk clk_hub clk_half_west clk_half_east]
for {set hop 1} {$hop < $hops} {incr hop} {
  lappend trunk_nets clk_trunk_$hop
}
set_dont_touch $trunk_cells
set_dont_touch [get_nets $trunk_nets]
puts "CTS trunk cells: [llength $trunk_cells], trunk at y [format %.1f $trunk_y] um, centre at x [format %.1f $centre_x] um"

# ----------------------------------------------------------------------------
# Spine and ring trees
# ----------------------------------------------------------------------------

# The builder works only on the nets given. The trees behind the clock
# gates are built first, so that the spine's own tree is balanced against
# their insertion, and the ring clock's last.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set tree_max_skew     0.10
set tree_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source $env(TOOL_HOOKS)/cts.tcl
foreach nets [list $gated_nets clk_spine [[[$block findBTerm ring_clk] getNet] getName]] {
  clock_tree_synthesis -clk_nets $nets \
    -sink_clustering_size $tree_cluster_size \
    -buf_list $tree_cells \
    -root_buf sg13g2_buf_16 \
    -apply_ndr none \
    {*}$tool_tree_options
}

foreach net $trunk_nets {
  assign_ndr -ndr $grade_trunk_rule -net $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance across the hierarchy
# ----------------------------------------------------------------------------

# The partitions' registers lie their own insertion behind their clock
# pins. Whichever side is early gets buffers ahead of it, beside the cell
# that it starts from, until the two means are within half a buffer's
# delay.
set inside [view_insertion $env(PARTITION_LIB)]
set delay_cell sg13g2_buf_4
for {set round 0} {$round < 8} {incr round} {
  lassign [spine_and_partitions $inside] spine partitions
  set gap [expr {$spine - $partitions}]
  puts [format "CTS balance %d: spine %.3f ns, partition registers %.3f ns, gap %.3f ns" $round $spine $partitions $gap]
  if {abs($gap) < 0.08} break
  set count [expr {max(1, int(abs($gap) / 0.15))}]
  if {$gap < 0} {
    delay_ahead_of $spine_root clk_spine_delay_$round $count
  } else {
    foreach arm $arms {
      delay_ahead_of $arm "[$arm getName]_delay_$round" $count
    }
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Memory leaves
# ----------------------------------------------------------------------------

# Port A reads both memories, and the two-port memory writes through port
# B, whose clock stays on the leaf that the builder gave it. The read clock
# is planned to reach the memory between its least and its most offset ahead
# of the earliest read register. It joins the latest net of the tree above
# the read registers' leaves that is at least the least offset ahead, and
# small buffers of its own beside the clock pin are added one by one while
# the memory would still be clocked earlier than the most offset. The
# memories are the earliest sinks of the top, and the partitions' latest
# flops set the skew across the hierarchy, so each memory takes only what
# its read needs.
foreach inst [top_memories] {
  lassign [dict get $memory_clock [$inst getName]] least most
  set registers [read_registers $inst]
  set earliest [earliest_arrival $registers]
  set candidates [lmap tap [memory_taps $registers] {
    if {[lindex $tap 0] > $earliest - $least} continue
    set tap
  }]

  # The latest net whose wire still brings the pin the least offset ahead
  set pin_name "[$inst getName]/A_CLK"
  set target ""
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate target_at net
    move_memory_clock $inst $net
    estimate_parasitics -placement
    set target $net
    if {[arrival [get_pins $pin_name]] <= $earliest - $least} break
  }
  if {$target eq ""} {
    error "[$inst getName]: no clock net [format %.2f $least] ns ahead of its read registers"
  }
  set count 0
  while {[arrival [get_pins $pin_name]] < $earliest - $most && $count < 4} {
    add_memory_buffer $inst
    estimate_parasitics -placement
    incr count
  }
  puts [format "CTS %s: %d read registers from %.3f ns, clock on %s at %.3f ns and %d buffers of its own, at the pin %.3f ns" \
    [$inst getName] [llength $registers] $earliest [$target getName] $target_at $count [arrival [get_pins $pin_name]]]
}

# The delay buffers are held like the trunk's cells, so that later repair
# and legalisation leave the balance alone. Those ahead of an arm go into the
# row under it, side by side, where the hub's run lies, so that the drawn
# half of the H in the row above it passes no other net's input.
foreach arm $arms {
  lassign [$arm getLocation] arm_x arm_y
  set input [$arm findITerm A]
  set index 0
  while {1} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![string match clk_arm_*_delay_* [$driver getName]]} break
    $driver setLocation [expr {$arm_x + $index * [[$driver getMaster] getWidth]}] [expr {$arm_y - [[$arm getMaster] getHeight]}]
    hold_in_row $driver
    set input [$driver findITerm A]
    incr index
  }
}
# ----------------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------------

attach_spare_gates $spare_gates $tree_cluster_size

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals $inside $reports/cts_clock.txt
report_worst_slack -max
report_worst_slack -min

write_db  $build/6_cts.odb
write_def $build/6_cts.def
