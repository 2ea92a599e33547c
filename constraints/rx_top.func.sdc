# -----------------------------------------------------------------------------
# rx_top.func.sdc : top-level constraints, functional mode
# -----------------------------------------------------------------------------

source constraints/grade.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# Scan shift is off, the clock gates follow their functional enables and both
# reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# =============================================================================
# Long-life grade
# =============================================================================

set_timing_derate -late  -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late  -net_delay  $grade_net_late
set_timing_derate -early -net_delay  $grade_net_early

set_max_transition             $grade_max_transition_data  [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]

# =============================================================================
# Port environment
# =============================================================================

set clock_ports   [get_ports {clk ring_clk}]
set reset_ports   [get_ports {rst_n ring_rst_n}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# =============================================================================
# Sample stream, clk
# =============================================================================

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# =============================================================================
# Result stream, clk
# =============================================================================

set_input_delay  {*}$core_outside -max 4.2 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.2 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# =============================================================================
# Register ring, ring_clk
# =============================================================================

set ring_inputs [get_ports {ring_si ring_en ring_upd}]
set_input_delay  {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_so]

# =============================================================================
# Test ports
# =============================================================================

# Chains 0 to 7 shift on clk and chain 8 on ring_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs   [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_outside -max 4.0  [concat $core_scan_in $test_inputs]
set_input_delay  {*}$core_outside -min 0.0  [concat $core_scan_in $test_inputs]
set_output_delay {*}$core_outside -max 4.0  $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out
set_input_delay  {*}$ring_outside -max 18.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {scan_out[8]}]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so only their wire to the synchronizers is bounded, within one
# main clock period, and hold has no meaning on them.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================

# The register ring hands accesses to the core through a four-phase request
# and acknowledge. Each control bit is synchronized by rx_sync_2ff, and the
# held word and the read data are stable while the request or the acknowledge
# is up, so every crossing is bounded to one main clock period instead of
# being timed by phase.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks are asynchronous, so a hold check between their edges has no
# meaning. The synchronizers and the stable-word protocol cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
