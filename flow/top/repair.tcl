# ----------------------------------------------------------------------------
# repair.tcl : top setup and hold repair after the tree
# ----------------------------------------------------------------------------

set top_corners 1
source flow/top/load.tcl
source flow/top/clock.tcl
source flow/top/reports.tcl

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
resume 6_cts
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, and repair leaves such a net
# alone. The case is lifted while slew and fanout are repaired, so that the
# enable gets a buffer tree of its own.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Hold into the memories needs about 0.1 ns beyond their own checks.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage repair
report_clock_arrivals [view_insertion $env(PARTITION_LIB)] $reports/repair/clock.txt

write_db $build/7_repair.odb
