# -----------------------------------------------------------------------------
# rx_partition.func.sdc : partition constraints, functional mode
# -----------------------------------------------------------------------------

source constraints/grade.tcl

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Scan shift is off and the clock gates follow their functional enables.
# scan_mode reaches no logic inside the partition, so it takes no case
# analysis here.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Long-life grade
# =============================================================================

set_timing_derate -late  -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late  -net_delay  $grade_net_late
set_timing_derate -early -net_delay  $grade_net_early

set_max_transition             $grade_max_transition_data  [current_design]
set_max_transition -clock_path $grade_max_transition_clock [get_clocks clk]

# =============================================================================
# Port environment
# =============================================================================

set input_ports   [all_inputs -no_clocks]
set output_ports  [all_outputs]

# The clock pin is fed by a leaf of the top's tree, so it gets the same
# driver as every other input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 $output_ports

# =============================================================================
# Interface to the top, clk
# =============================================================================

# Budgets count from the mean clock arrival at the partition's registers.
# smp_data enters at the north edge straight from the top's sample port, and
# its 4.0 ns covers the top's 3.3 ns plus the feed above the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The placement stage sets port_margin to 1.0, so that its repairs leave the
# 1.0 ns of slack that paths to and from the top need at that stage. Every
# other reader takes the budgets as they stand.
if {![info exists port_margin]} {
    set port_margin 0.0
}

set_input_delay  {*}$outside -max [expr {4.0 + $port_margin}] $input_ports
set_input_delay  {*}$outside -min 0.2 $input_ports
set_output_delay {*}$outside -max [expr {4.0 + $port_margin}] $output_ports
set_output_delay {*}$outside -min 0.0 $output_ports
