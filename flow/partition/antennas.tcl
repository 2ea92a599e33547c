# -----------------------------------------------------------------------------
# antennas.tcl : rx_partition antenna check and repair
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl

read_db $build/10_drt.odb

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports/antennas
file mkdir $reports

# The router cures most violations itself. Diodes go in only for what is left,
# and the nets are routed again around them.
set violations [check_antennas -report_file $reports/before.rpt]
puts "ANTENNA violations after routing $violations"
if {$violations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_placement
    detailed_route -output_drc $reports/violations.rpt -verbose 1
    set violations [check_antennas -report_file $reports/after.rpt]
    puts "ANTENNA violations after repair $violations"
}
if {$violations} {
    error "$violations antenna violations, see $reports"
}

write_db $build/11_antennas.odb
