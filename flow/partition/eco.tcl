# -----------------------------------------------------------------------------
# eco.tcl : rx_partition timing repair on the routed layout
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl

read_db $build/11_antennas.odb

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

file mkdir $build/reports/eco
extract_for_timing $build/reports/eco/before.spef
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================

# Changed nets lose their wires and are routed again around the others.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

set reports $build/reports/eco
file mkdir $reports
detailed_route -output_drc $reports/violations.rpt -verbose 1
set report [open $reports/violations.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
    error "$violations routing violations after the repair, see $reports/violations.rpt"
}

set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas} {
    error "$antennas antenna violations after the repair, see $reports/antennas.rpt"
}

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $build/reports/eco/after.spef
report_stage eco

write_db $build/12_eco.odb
