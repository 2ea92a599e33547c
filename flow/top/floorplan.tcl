# ----------------------------------------------------------------------------
# floorplan.tcl : top die, partition row and spine memories
# ----------------------------------------------------------------------------

source flow/top/load.tcl

read_verilog $env(TOP_NETLIST)
link_design rx_top
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die from the partition outline
# ----------------------------------------------------------------------------

set partitions [lsort [lmap inst [get_cells -filter "ref_name == rx_partition"] {get_full_name $inst}]]
if {[llength $partitions] != 4} {
  error "expected four rx_partition instances, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width  [expr {[$partition_master getWidth] / double($micron)}]
set partition_height [expr {[$partition_master getHeight] / double($micron)}]

set channel      40.0
set north_margin 20.0
set side_margin  20.0
set site_width   0.48
set row_height   3.78
set core_inset   10.08

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Four partitions and three channels set the width, and the die is 2:1.
set row_width  [expr {4 * $partition_width + 3 * $channel}]
set die_width  [snap [expr {$row_width + 2 * $side_margin}] $site_width]
set die_height [snap [expr {$die_width / 2.0}] $row_height]
set spine_height [expr {$die_height - $north_margin - $partition_height}]
puts [format "die %.2f x %.2f um, spine %.2f um tall" $die_width $die_height $spine_height]

# The core reaches almost to the north edge, so that the sample bus buffers
# have rows in the margin above the partitions.
set north_inset 2.52
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $north_inset}]]

make_tracks Metal1    -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2    -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3    -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4    -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5    -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# West to east in instance order, flush with the north margin. The pitch is
# kept on the site grid, so the channels come out a little under 40 um.
set partition_pitch [expr {floor(($partition_width + $channel) / $site_width) * $site_width}]
set partition_y [expr {$die_height - $north_margin - $partition_height}]
set x [snap $side_margin $site_width]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
  set x [expr {$x + $partition_pitch}]
}

# ----------------------------------------------------------------------------
# Spine memories
# ----------------------------------------------------------------------------

# Both macros have their pins on the bottom edge, so MX turns them to face
# the spine logic to the north.
set memory_gap 40.0
proc macro_of {master} {
  set found [get_cells -filter "ref_name == $master"]
  if {[llength $found] != 1} {
    error "expected one $master, found [llength $found]"
  }
  return [get_full_name [lindex $found 0]]
}
set comb [macro_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set prof [macro_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set comb_width [expr {[[[$block findInst $comb] getMaster] getWidth] / double($micron)}]
set prof_width [expr {[[[$block findInst $prof] getMaster] getWidth] / double($micron)}]
set core_south [expr {[[$block getCoreArea] yMin] / double($micron)}]
set memory_x [snap [expr {$die_width / 2.0 - ($comb_width + $memory_gap + $prof_width) / 2.0}] $site_width]
place_macro -macro_name $comb -location [list $memory_x $core_south] -orientation MX
place_macro -macro_name $prof -location [list [expr {$memory_x + $comb_width + $memory_gap}] $core_south] -orientation MX

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop 10 um short of every macro side and 2 um short of its top and
# bottom, which leaves the north margin to the sample bus buffers. The
# memories' pin edge gets a full 10 um for its escape routing.
set halo_x 10.0
set halo_y 2.0
set pin_keepout 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach memory [list $comb $prof] {
  set box [[$block findInst $memory] getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($pin_keepout * $micron)}]
}

report_design_area
write_db $build/1_floorplan.odb
