# -----------------------------------------------------------------------------
# rx_partition.func.sdc : functional mode without aging or clock slew limit
# -----------------------------------------------------------------------------

source constraints/rx_partition.func.sdc

set_timing_derate -late -cell_delay 1.05
set_max_transition -clock_path 0.8 [get_clocks clk]
