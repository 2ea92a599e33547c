# -----------------------------------------------------------------------------
# drt.tcl : rx_partition detailed routing
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl

read_db $build/9_grt.odb

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers

set reports $build/reports/drt
file mkdir $reports
detailed_route -output_drc $reports/violations.rpt -verbose 1

# Every marker that the router leaves is a fault.
set report [open $reports/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "DRT violations $violations"

write_db $build/10_drt.odb
write_def $build/10_drt.def

if {$violations} {
    error "$violations routing violations, see $reports/violations.rpt"
}
