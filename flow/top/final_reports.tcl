# ----------------------------------------------------------------------------
# final_reports.tcl : top timing and clock arrivals on extracted wires
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/clock.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
resume final
set_propagated_clock [all_clocks]

# Extraction of the routed wires, handed to the timer through SPEF
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_stage final
report_clock_arrivals [view_insertion $partition_views/rx_partition_slow.lib] $reports/final/clock_slow.txt

# Each memory must end inside its planned range on the extracted wires.
foreach memory [top_memories] {
  lassign [dict get $memory_clock [$memory getName]] least most
  set offset [memory_offset $memory]
  if {$offset < $least || $offset > $most} {
    error "[$memory getName] is clocked [format %.3f $offset] ns ahead of its read registers, outside $least to $most ns"
  }
}
