# ----------------------------------------------------------------------------
# image.tcl : ECO 3 area with the used spares marked
# ----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit_root/sg13g2_sram/lef/$memory.lef
}
read_lef $env(PARTITION_LEF)
read_def $env(IMAGE_DEF)

# Cells and nets of the edit table
set used     {}
set existing {}
set nets     {}
set table [open $env(ECO_EDITS)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] instance pin before after
  if {$instance eq "instance"} continue
  if {[string match spare_* $instance]} {
    dict set used $instance 1
  } else {
    dict set existing $instance 1
  }
  foreach net [list $before $after] {
    if {$net ne "" && ![string match spare_*_low_* $net]} {
      dict set nets $net 1
    }
  }
}
close $table

# Used spares in red, the existing cells that they feed in yellow, the other
# spares of the used islands in magenta and the changed nets in green. Fill,
# supplies and other wires are hidden. Selection needs the GUI, which runs
# offscreen.
set islands [lsort -unique [lmap name [dict keys $used] {regsub {^(spare_[gr][0-9]+)_.*$} $name {\1}}]]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regsub {^(spare_[gr][0-9]+)_.*$} $name {\1}] in $islands && ![dict exists $used $name]} {
    select -type Inst -name $name -highlight 3
  }
}
foreach name [dict keys $used] {
  select -type Inst -name $name -highlight 4
}
foreach name [dict keys $existing] {
  select -type Inst -name $name -highlight 1
}
foreach name [dict keys $nets] {
  select -type Net -name $name -highlight 2
}
set options {}
foreach control {Instances/Physical/* Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -width 1400 -area $env(IMAGE_AREA) {*}$options $env(IMAGE_PNG)
exit
