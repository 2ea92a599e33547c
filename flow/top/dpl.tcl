# ----------------------------------------------------------------------------
# dpl.tcl : top legalisation and boundary timing at the slow corner
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/common/net_trees.tcl
resume 5_spares

set_routing_layers -signal Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
file mkdir $reports/place
report_net_trees $reports/place/net_trees.txt [control_nets]

# Paths between the top's registers and a partition need 1.0 ns of slack
# here, because they carry the derates on about 3 ns of unshared clock path
# after the tree. The sample bus runs from the north pins straight into the
# partitions and only has to meet its budget.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"]]
set into  [get_pins $partition_pins -filter "direction == input"]
set outof [get_pins $partition_pins -filter "direction == output"]
set registers [all_registers -clock_pins]
set sample_pins [get_pins $into -filter "name =~ smp_data*"]

proc worst {args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set slacks [list \
  "into [worst -from $registers -to $into]" \
  "out_of [worst -through $outof -to [all_registers -data_pins]]" \
  "sample_feed [worst -to $sample_pins]"]
set boundary [open $reports/boundary_slack.txt w]
puts $boundary [join $slacks \n]
close $boundary
puts "boundary slack: $slacks"
report_checks -from $registers -to $into -path_delay max -format full_clock_expanded > $reports/place_into_partitions.rpt
report_checks -through $outof -to [all_registers -data_pins] -path_delay max -format full_clock_expanded > $reports/place_from_partitions.rpt
report_checks -to $sample_pins -path_delay max -format full_clock_expanded > $reports/place_sample_feed.rpt

write_db  $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
