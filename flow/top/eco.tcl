# ----------------------------------------------------------------------------
# eco.tcl : top timing repair on the extracted layout
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/clock.tcl
source flow/top/reports.tcl

set ::clock_tree_built 1
resume 11_antennas
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
source $env(TOOL_HOOKS)/trunk.tcl
keep_trunk_layers [lmap net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net getName
}] Metal5-TopMetal1

set folder $reports/eco
file mkdir $folder
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $folder/before.spef
read_spef $folder/before.spef
report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The chains of small repeaters on the broadcasts to u_part3 read about
# 0.8 ns slower extracted than on global routes, and repair on extracted
# wires found no step worth its area. Every repeater under buf_8 on a path
# into a partition with less than 1.05 ns of slack is made a buf_8, which
# restores the 1.0 ns that boundary paths keep. Changed nets lose their
# wires and are routed again around the others.
global_route -start_incremental
set upsized 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rx_partition"] -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1.05} continue
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} break
    if {$strength < 8} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "ECO repeaters upsized on boundary paths: $upsized"
repair_timing -setup -setup_margin 0.0
hold_sample_nets 1
repair_timing -hold -hold_margin 0.05
hold_sample_nets 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
if {[file exists $folder/congestion.rpt]} {
  error "global routing overflows, see $folder/congestion.rpt"
}

detailed_route -output_drc $folder/violations.rpt -verbose 1
set report [open $folder/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations after the repair, see $folder/violations.rpt"
}
set antennas [check_antennas -report_file $folder/antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations after the repair, see $folder/antennas.rpt"
}

write_db $build/12_eco.odb
