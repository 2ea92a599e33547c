# -----------------------------------------------------------------------------
# repair_tree.tcl : rx_partition setup and hold repair after the tree
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl

read_db $build/7_cts.odb

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# The reset and scan enable keep the trees planned at placement, whose roots
# serve as their port buffers.
buffer_ports -inputs -outputs
repair_design

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_stage tree

write_db $build/8_repair.odb
