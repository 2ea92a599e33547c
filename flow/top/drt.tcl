# ----------------------------------------------------------------------------
# drt.tcl : top detailed routing
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl

set ::clock_tree_built 1
resume 9_shift
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

set folder $reports/drt
file mkdir $folder
detailed_route -output_drc $folder/violations.rpt -verbose 1

# Every marker that the router leaves is a fault.
set report [open $folder/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "DRT violations $violations"

write_db  $build/10_drt.odb
write_def $build/10_drt.def

if {$violations} {
  error "$violations routing violations, see $folder/violations.rpt"
}
