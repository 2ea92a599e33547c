# ----------------------------------------------------------------------------
# shift.tcl : top setup repair in the scan shift mode
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/reports.tcl

# In shift mode scan_mode is free, and its way through the ring's reset
# bypass to the ring registers is a crossing into ring_clk bounded to 8.0 ns
# from the mean clock arrival. The functional mode holds scan_mode at 0 and
# never times that path, so it is repaired here with the shift constraints.
set ::clock_tree_built 1
resume 8_grt $env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers [lmap net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net getName
}] Metal5-TopMetal1
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max

# Only the few paths that miss are repaired. Cells are never made smaller
# and no buffer is taken out, because the shift clock's 40 ns would let the
# repair give away the functional mode's slack.
set folder $reports/shift
file mkdir $folder
file delete $folder/congestion.rpt
global_route -start_incremental
repair_timing -setup -setup_margin 0.5 -skip_size_down -skip_buffer_removal -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
if {[file exists $folder/congestion.rpt]} {
  error "global routing overflows, see $folder/congestion.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/setup.rpt

write_db $build/9_shift.odb
