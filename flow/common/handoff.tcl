# ----------------------------------------------------------------------------
# handoff.tcl : clock insertion, netlists and constraints of a level
# ----------------------------------------------------------------------------

set level   $env(VIEW_LEVEL)
set mode    $env(VIEW_MODE)
set views   $env(VIEW_DIR)

if {$level eq "rx_top"} {
  set view_srams {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
  }
  set view_blocks [list rx_partition $env(PARTITION_LEF) $env(PARTITION_VIEW_DIR)]
} else {
  set view_srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
  }
  set view_blocks {}
}
source flow/common/view_corner.tcl

read_db $env(VIEW_DB)
read_spef $views/${level}_$view_corner.spef

set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Insertion of each clock inside a hardened block, from the block's own
# figures at this corner and mode: {block port} {min max}
set inner {}
foreach {block lef block_views} $view_blocks {
  set file [open $block_views/${block}_${view_corner}_$mode.insertion]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 4 && ![string match #* $line]} {
      lassign $line clock port low high
      dict set inner [list $block $port] [list $low $high]
    }
  }
  close $file
}

# Sinks of each clock: register clock pins, the hardened blocks' clock pins
# and the memories' clock pins, which are no registers to the timer
set block_names [lmap {name lef block_views} $view_blocks {set name}]
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $block_names} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend memory_pins $pin
    }
  }
}

# Earliest early and latest late arrival over the sinks, derates applied
set out [open $views/${level}_${view_corner}_$mode.insertion w]
puts $out [format "# %-8s %-10s %8s %8s %6s  %s" clock port min_ns max_ns sinks "earliest and latest sink"]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set port  [get_name [lindex [get_property $clock sources] 0]]
  set low   1e9
  set high  -1e9
  set count 0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $memory_pins {
    if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e6} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set key  [list $cell [get_property $pin lib_pin_name]]
    if {$cell in $block_names} {
      if {![dict exists $inner $key]} {
        error "no insertion of $key in the block's figures"
      }
      lassign [dict get $inner $key] inner_low inner_high
      set early [expr {$early + $inner_low}]
      set late  [expr {$late + $inner_high}]
    }
    if {$early < $low} {
      set low $early
      set earliest [get_full_name $pin]
    }
    if {$late > $high} {
      set high $late
      set latest [get_full_name $pin]
    }
    incr count
  }
  if {!$count} {
    error "clock $name reaches no sink"
  }
  puts $out [format "  %-8s %-10s %8.4f %8.4f %6d  %s %s" $name $port $low $high $count $earliest $latest]
}
close $out

# ----------------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------------

if {$view_corner eq "slow"} {
  write_sdc -no_timestamp -digits 4 $views/$level.$mode.sdc
}
if {$view_corner eq "slow" && $mode eq "func"} {
  write_verilog $views/$level.v
  write_verilog -include_pwr_gnd $views/$level.pg.v
}
