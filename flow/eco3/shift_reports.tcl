# ----------------------------------------------------------------------------
# shift_reports.tcl : ECO 3 paths in the scan shift mode
# ----------------------------------------------------------------------------

set top_corners 1
set env(TOP_BUILD) $env(ECO_BUILD)
source flow/top/load.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
read_db $build/final.odb
read_constraints $env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
set folder $reports/eco
read_spef $folder/routed.spef

# The chain runs through the new register, so both of its scan links are
# timed here, with every other path through a changed pin.
set changed {}
set table [open $env(ECO_EDITS)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] instance pin
  if {$instance eq "instance"} continue
  lappend changed [get_pins "$instance/$pin"]
}
close $table

set summary [open $folder/shift_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} name {setup hold} {
    puts $summary [format "%-5s %-5s wns_ns %7.3f  changed_ns %s" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [worst_path_slack -through $changed -path_delay $side -corner $corner]]
  }
  report_checks -through $changed -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded > $folder/shift_hold_$corner.rpt
}
close $summary
set file [open $folder/shift_summary.txt]
puts [read $file]
close $file
