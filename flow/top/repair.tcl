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
# Test port trees
# ----------------------------------------------------------------------------

# The functional mode holds scan_mode by case analysis, and repair leaves
# such a net alone. The case is lifted while slew and fanout are repaired, so
# that it gets a buffer tree of its own. Its port buffer is put in by hand,
# because buffer_ports passed it over under its case. The scan enable keeps
# the tree planned at placement.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set box    [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set core   [$block getCoreArea]
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_port \
  -location [list [expr {[$core xMin] / double($micron) + 2.0}] [expr {[$box yMin] / double($micron)}]]
unset_case_analysis [get_ports scan_mode]
repair_design
read_constraints

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Hold into the memories needs about 0.1 ns beyond their own checks.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.0
hold_sample_nets 1
repair_timing -hold -hold_margin $hold_margin
hold_sample_nets 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage repair
report_clock_arrivals [view_insertion $env(PARTITION_LIB)] $reports/repair/clock.txt

write_db $build/7_repair.odb
