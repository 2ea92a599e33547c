# ----------------------------------------------------------------------------
# rx_top_eco3.tcl : sequencer mends and revision in metal alone
# ----------------------------------------------------------------------------

set top_corners 1
set env(TOP_BUILD) $env(ECO_BUILD)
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
# Start
# ----------------------------------------------------------------------------

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  lsort [dict keys $layers]
}

proc layer_span {layers} {
  if {![llength $layers]} {
    return none
  }
  join [lmap layer $layers {string map {Metal M TopMetal TM} $layer}] ,
}

# Every entry of the wire, so that a jog moved along its own line counts
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

# A held net's wire as a list of path, point, via and rule steps, and the
# same wire written back, with every path of one type if given
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    switch [$decoder next] {
      0  { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      1  { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      2  { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3  { lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4  { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5  { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6  { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
      7  { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8  { lappend steps [list rect {*}[$decoder getRect]] }
      9  { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 { return $steps }
      default { error "ECO: unknown wire step" }
    }
  }
}

proc wire_write {net steps {kind ""}} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach step $steps next [lrange $steps 1 end] {
    set rule [expr {[lindex $next 0] eq "rule" ? [list [lindex $next 1]] : {}}]
    lassign $step op first second third
    if {$op in {path junction short vwire} && $kind ne ""} {
      set step [lreplace $step end end $kind]
    }
    switch $op {
      path      { $encoder newPath $first [lindex $step end] {*}$rule }
      junction  { $encoder newPath [dict get $ids $first] [lindex $step end] {*}$rule }
      short     { $encoder newPathShort [dict get $ids $first] $second [lindex $step end] {*}$rule }
      vwire     { $encoder newPathVirtualWire [dict get $ids $first] $second [lindex $step end] {*}$rule }
      point     { dict set ids $first [$encoder addPoint {*}[lrange $step 2 end]] }
      via       { dict set ids $first [$encoder addVia $second] }
      tech_via  { dict set ids $first [$encoder addTechVia $second] }
      rect      { $encoder addRect {*}[lrange $step 1 end] }
      iterm     { $encoder addITerm $first }
      bterm     { $encoder addBTerm $first }
    }
  }
  $encoder end
}

# Cells, places and every wire as they stand in release 2.2
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires  {}
set start_layers {}
foreach net [$block getNets] {
  dict set start_wires  [$net getName] [wire_print $net]
  dict set start_layers [$net getName] [wire_layers $net]
}

# The trunks and every net with wire on TopMetal1 or TopMetal2 are held from
# the router, so their wires stay exactly as released.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getNonDefaultRule] ne "NULL" || [llength [lsearch -all -inline -regexp [dict get $start_layers [$net getName]] {^TopMetal}]]} {
    lappend held $net
  }
}
puts $log "held from the router: [llength $held] nets"

extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/start.spef
read_spef $folder/start.spef
report_stage eco3_start

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# Each line of the edit table moves one pin from the net that it has in
# release 2.2 to its new net. A pin found on any other net stops the stage.
set table [open $env(ECO_EDITS)]
set edits {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] instance pin before after reason
  if {$instance eq "instance"} continue
  lappend edits [list $instance $pin $before $after]
}
close $table

# The spares and their tie nets are held from repair, and a held net or
# cell refuses a pin move, so each is freed for its move and held again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

global_route -start_incremental
set touched {}
foreach edit $edits {
  lassign $edit instance pin before after
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "ECO: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $instance has no pin $pin"
  }
  set present [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  if {$present ne $before} {
    error "ECO: $instance/$pin is on '$present', the table has '$before'"
  }
  set net NULL
  if {$after ne ""} {
    set net [$block findNet $after]
    if {$net eq "NULL"} {
      if {![string match eco3_* $after]} {
        error "ECO: no net $after"
      }
      set net [odb::dbNet_create $block $after]
      $net setSigType SIGNAL
    }
    dict set touched $after 1
  }
  if {$before ne ""} {
    dict set touched $before 1
  }
  move_pin $iterm $net
  puts $log "moved $instance/$pin from '$before' to '$after'"
}

# A net that lost every pin goes, so that no dangling wire is left.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $log "removed empty net $name"
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# No cell may change. The kit's fanout limit of 8 holds on every net that
# gained a pin.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name was added, moved or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "ECO: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set inputs [llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
  if {$inputs > 8} {
    error "ECO: net $name has $inputs loads"
  }
  if {$net in $held} {
    error "ECO: edited net $name has wire on the top metals"
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The router still moved a jog of a held clock root on Metal5 beside an
# edited net, so the held wires are handed to it as fixed and written back
# with their own types afterwards.
set held_before {}
set held_steps  {}
foreach net $held {
  lappend held_before [$net isDoNotTouch]
  $net setDoNotTouch 1
  if {[$net getWire] ne "NULL"} {
    dict set held_steps [$net getName] [wire_steps [$net getWire]]
    wire_write $net [dict get $held_steps [$net getName]] FIXED
  }
}
file delete $folder/congestion.rpt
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
foreach net $held flag $held_before {
  $net setDoNotTouch $flag
  if {[dict exists $held_steps [$net getName]]} {
    wire_write $net [dict get $held_steps [$net getName]]
  }
  if {[wire_print $net] ne [dict get $start_wires [$net getName]]} {
    error "ECO: held net [$net getName] has a wire that differs from release 2.2"
  }
}
set antennas [check_antennas -report_file $folder/antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations after the ECO, see $folder/antennas.rpt"
}

# ----------------------------------------------------------------------------
# Rerouted nets and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/routed.spef
read_spef $folder/routed.spef
report_stage eco3_routed

# Every net whose wire differs from release 2.2, edited or moved aside by
# the router, with its layers and its slack at both corners
set rerouted [open $folder/rerouted.txt w]
puts $rerouted [format "%-32s %-9s %-24s %-24s %8s %8s %8s %8s" Net Reason "Layers before" "Layers after" \
  Setup "" Hold ""]
puts $rerouted [format "%-32s %-9s %-24s %-24s %8s %8s %8s %8s" "" "" "" "" slow fast slow fast]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : "none"}]
  if {$before eq [wire_print $net]} continue
  incr count
  set reason [expr {[dict exists $touched $name] ? "edited" : "neighbour"}]
  set slacks {}
  foreach side {max min} {
    foreach corner {slow fast} {
      lappend slacks [worst_path_slack -through [get_nets $name] -path_delay $side -corner $corner]
    }
  }
  set layers_before [expr {[dict exists $start_layers $name] ? [dict get $start_layers $name] : {}}]
  puts $rerouted [format "%-32s %-9s %-24s %-24s %8s %8s %8s %8s" $name $reason \
    [layer_span $layers_before] [layer_span [wire_layers $net]] {*}$slacks]
}
close $rerouted
puts $log "nets rerouted: $count"

# Paths through the new and changed pins
set changed {}
foreach edit $edits {
  lassign $edit instance pin before after
  lappend changed [get_pins "$instance/$pin"]
}
foreach corner {slow fast} {
  report_checks -through $changed -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded > $folder/setup_$corner.rpt
  report_checks -through $changed -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded > $folder/hold_$corner.rpt
  puts $log [format "%s setup %s hold %s" $corner \
    [worst_path_slack -through $changed -path_delay max -corner $corner] \
    [worst_path_slack -through $changed -path_delay min -corner $corner]]
}
close $log

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
