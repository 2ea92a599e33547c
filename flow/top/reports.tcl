# ----------------------------------------------------------------------------
# reports.tcl : top timing summary after each late stage
# ----------------------------------------------------------------------------

source flow/common/net_trees.tcl

proc worst_path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup and hold by corner, the boundary groups and the memory reads, into
# reports/STAGE, and the boundary slacks where check_floorplan.py reads them
proc report_stage {stage} {
  set folder $::reports/$stage
  file mkdir $folder
  set summary [open $folder/summary.txt w]

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} name {setup hold} {
      puts $summary [format "%-5s %-5s wns_ns %7.3f  tns_ns %9.3f" $corner $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  # Paths between the top's registers and a partition need 1.0 ns of setup
  # slack after the tree. The sample bus has no top register on it.
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"]]
  set into      [get_pins $partition_pins -filter "direction == input"]
  set out_of    [get_pins $partition_pins -filter "direction == output"]
  set registers [all_registers -clock_pins]
  set sample    [get_pins $into -filter "name =~ smp_data*"]
  set boundary [list \
    into        [worst_path_slack -from $registers -to $into -path_delay max -corner slow] \
    out_of      [worst_path_slack -through $out_of -to [all_registers -data_pins] -path_delay max -corner slow] \
    sample_feed [worst_path_slack -to $sample -path_delay max -corner slow]]
  set file [open $folder/boundary_slack.txt w]
  dict for {group slack} $boundary {
    puts $file "$group $slack"
    puts $summary [format "slow  boundary %-11s %s" $group $slack]
  }
  close $file
  foreach corner {slow fast} {
    puts $summary [format "%-5s hold into partitions %s" $corner \
      [worst_path_slack -to $into -path_delay min -corner $corner]]
  }
  report_checks -from $registers -to $into -path_delay max -corner slow -format full_clock_expanded > $folder/into_partitions.rpt
  report_checks -through $out_of -to [all_registers -data_pins] -path_delay max -corner slow -format full_clock_expanded > $folder/from_partitions.rpt

  # Each memory read against its read registers
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rx_partition"} continue
    set outputs [get_pins [$inst getName]/*DOUT*]
    puts $summary [format "slow  read %-14s %s" [$inst getName] [worst_path_slack -through $outputs -path_delay max -corner slow]]
    puts $summary [format "fast  hold into %-9s %s" [$inst getName] [worst_path_slack -to [get_pins [$inst getName]/*] -path_delay min -corner fast]]
    report_checks -through $outputs -path_delay max -corner slow -format full_clock_expanded >> $folder/memory_read.rpt
  }

  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $folder/setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $folder/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
  report_net_trees $folder/net_trees.txt [control_nets]
  close $summary
  set file [open $folder/summary.txt]
  puts [read $file]
  close $file
}
