# ----------------------------------------------------------------------------
# antennas.tcl : top antenna check and repair
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl

set ::clock_tree_built 1
resume 10_drt
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

set folder $reports/antennas
file mkdir $folder

# The router cures most violations itself. Diodes go in only for what is
# left, and the nets are routed again around them.
set violations [check_antennas -report_file $folder/before.rpt]
puts "ANTENNA violations after routing $violations"
if {$violations} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_placement
    detailed_route -output_drc $folder/violations.rpt -verbose 1
  set violations [check_antennas -report_file $folder/after.rpt]
  puts "ANTENNA violations after repair $violations"
}
if {$violations} {
  error "$violations antenna violations, see $folder"
}

write_db $build/11_antennas.odb
