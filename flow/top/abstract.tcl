# ----------------------------------------------------------------------------
# abstract.tcl : planned partition outline and budget timing view

# These views stand in for the placed partition's own until the partition
# flow writes them.
set out_dir [lindex $argv 0]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width       1054.08
set height      1580.04
set strip_width 270.0
set strip_x     [expr {$width - $strip_width}]

set period        8.333
set input_budget  4.0
set output_budget 4.0
set input_min     0.2

# ----------------------------------------------------------------------------
# Ports by edge, in order from the east strip outwards
# ----------------------------------------------------------------------------

# {name direction width}
set south_pins {
  {clk            input  1}
  {rst_n          input  1}
  {ctl_wr_en      input  2}
  {ctl_wr_addr0   input  9}
  {ctl_wr_addr1   input  9}
  {ctl_start      input  1}
  {ctl_rbuf       input  1}
  {ctl_phase      input  16}
  {ctl_ratio      input  18}
  {cfg_step       input  9}
  {cfg_chirp_freq input  24}
  {cfg_chirp_rate input  18}
  {cfg_shift      input  5}
  {bin_valid      output 1}
  {bin_energy     output 32}
  {bin_index      output 9}
  {bin_last       output 1}
  {scan_en        input  1}
  {scan_mode      input  1}
}
set north_pins {{smp_data input 64}}
set west_pins  {{scan_in input 8}}
set east_pins  {{scan_out output 8}}

proc bits {entries} {
  set names {}
  foreach entry $entries {
    lassign $entry name direction count
    if {$count == 1} {
      lappend names [list $name $direction]
    } else {
      for {set bit 0} {$bit < $count} {incr bit} {
        lappend names [list "$name\[$bit\]" $direction]
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Pins sit on the router's tracks: 0.48 um apart across, 0.42 um upright.
set pin_pitch_x 2.40
set pin_pitch_y 2.52
set lef [open [file join $out_dir rx_partition.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rx_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rx_partition 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc pin_block {lef name direction layer box} {
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
  puts $lef "    PORT\n      LAYER $layer ;\n      RECT $box ;\n    END\n  END $name"
}

# South and north pins sit on Metal4, the vertical layer below TopMetal1.
set x [expr {$width - 10.08}]
foreach pin [bits $south_pins] {
  lassign $pin name direction
  set x [expr {$x - $pin_pitch_x}]
  pin_block $lef $name $direction Metal4 [format "%.2f 0.00 %.2f 0.60" [expr {$x - 0.1}] [expr {$x + 0.1}]]
}
set x [expr {$strip_x + 40.08}]
foreach pin [bits $north_pins] {
  lassign $pin name direction
  pin_block $lef $name $direction Metal4 [format "%.2f %.2f %.2f %.2f" [expr {$x - 0.1}] [expr {$height - 0.6}] [expr {$x + 0.1}] $height]
  set x [expr {$x + $pin_pitch_x}]
}

# Scan pins on Metal3, low in band C so that chains cross the channels there.
foreach {side entries} [list west $west_pins east $east_pins] {
  set y 60.06
  foreach pin [bits $entries] {
    lassign $pin name direction
    if {$side eq "west"} {
      set box [format "0.00 %.2f 0.60 %.2f" [expr {$y - 0.1}] [expr {$y + 0.1}]]
    } else {
      set box [format "%.2f %.2f %.2f %.2f" [expr {$width - 0.6}] [expr {$y - 0.1}] $width [expr {$y + 0.1}]]
    }
    pin_block $lef $name $direction Metal3 $box
    set y [expr {$y + $pin_pitch_y}]
  }
}

# Supply pins: TopMetal1 straps over the full height, VDD and VSS alternating.
set strap_width 10.0
set strap_pitch 100.0
set supply_boxes {VDD {} VSS {}}
set strap_edges {}
for {set x 50.0} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
  dict lappend supply_boxes VDD [format "%.2f 0.00 %.2f %.2f" $x [expr {$x + $strap_width}] $height]
  lappend strap_edges $x
  set ground_x [expr {$x + $strap_pitch / 2}]
  if {$ground_x + $strap_width < $width} {
    dict lappend supply_boxes VSS [format "%.2f 0.00 %.2f %.2f" $ground_x [expr {$ground_x + $strap_width}] $height]
    lappend strap_edges $ground_x
  }
}
dict for {net boxes} $supply_boxes {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach box $boxes {
    puts $lef "      LAYER TopMetal1 ;\n      RECT $box ;"
  }
  puts $lef "    END\n  END $net"
}

# The partition owns Metal1 to Metal5 everywhere. TopMetal1 is free only
# between the straps, and the top keeps its signals off it there too.
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 0.60 0.60 [expr {$width - 0.6}] [expr {$height - 0.6}] ;"
}
puts $lef "    LAYER TopMetal1 ;"
set gap_start 0.0
foreach edge [lsort -real $strap_edges] {
  puts $lef [format "      RECT %.2f 0.00 %.2f %.2f ;" $gap_start [expr {$edge - 2.0}] $height]
  set gap_start [expr {$edge + $strap_width + 2.0}]
}
puts $lef [format "      RECT %.2f 0.00 %.2f %.2f ;" $gap_start $width $height]
puts $lef "  END\nEND rx_partition\n\nEND LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty from the port budgets
# ----------------------------------------------------------------------------

# Every port is registered at the partition edge, so the view gives the top
# exactly its share of the period: inputs must arrive within the input budget
# of the edge and outputs leave after the rest of the period.
set setup     [expr {$period - $input_budget}]
set hold      $input_min

# The grade's late derate at the slow corner (1.113) lengthens the view's
# clock-to-output arc as it does every cell's, so the arc is written that
# much shorter to leave the top its full budget.
set slow_late_derate 1.113
set clock_out [expr {($period - $output_budget) / $slow_late_derate}]
set ports     [concat $south_pins $north_pins $west_pins $east_pins]

proc constant_table {value} {
  return "(scalar) { values (\"$value\") ; }"
}

proc write_view {file corner speed} {
  global width height ports
  set setup     [format %.3f [expr {$::setup * $speed}]]
  set hold      $::hold
  set clock_out [format %.3f [expr {$::clock_out * $speed}]]
  set lib [open $file w]
  puts $lib "library (rx_partition_$corner) {
  delay_model : table_lookup ;
  time_unit : \"1ns\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  capacitive_load_unit (1, pf) ;
  leakage_power_unit : \"1nW\" ;
  default_max_transition : 0.8 ;
  cell (rx_partition) {
    area : [expr {$width * $height}] ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }
    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }
    pin (clk) { direction : input ; clock : true ; capacitance : 0.010 ; }"

  foreach count [lsort -integer -unique [lmap entry $ports {lindex $entry 2}]] {
    if {$count == 1} continue
    puts $lib "    type (bus_$count) { base_type : array ; data_type : bit ; bit_width : $count ;
      bit_from : [expr {$count - 1}] ; bit_to : 0 ; downto : true ; }"
  }

  foreach entry $ports {
    lassign $entry name direction count
    if {$name eq "clk"} continue
    if {$count == 1} {
      puts $lib "    pin ($name) \{\n      direction : $direction ;"
    } else {
      puts $lib "    bus ($name) \{\n      bus_type : bus_$count ;\n      direction : $direction ;"
    }
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.005 ;"
      # Scan inputs reach only the flops' scan data pins, which are off in
      # the functional mode that this view stands for.
      if {$name ni {scan_en scan_mode scan_in}} {
        puts $lib "      timing () { related_pin : \"clk\" ; timing_type : setup_rising ;
        rise_constraint [constant_table $setup] fall_constraint [constant_table $setup] }"
        puts $lib "      timing () { related_pin : \"clk\" ; timing_type : hold_rising ;
        rise_constraint [constant_table $hold] fall_constraint [constant_table $hold] }"
      }
    } else {
      puts $lib "      max_capacitance : 0.2 ;"
      puts $lib "      timing () { related_pin : \"clk\" ; timing_type : rising_edge ;
        cell_rise [constant_table $clock_out] cell_fall [constant_table $clock_out]
        rise_transition [constant_table 0.2] fall_transition [constant_table 0.2] }"
    }
    puts $lib "    \}"
  }
  puts $lib "  }\n}"
  close $lib
}

# The budgets bind at the slow corner. The faster corners scale them about
# as the kit's cells speed up, so that every corner has a view of its own.
foreach {corner speed} {slow 1.0 typ 0.7 fast 0.5} {
  write_view [file join $out_dir rx_partition_$corner.lib] $corner $speed
}
