# -----------------------------------------------------------------------------
# rx_partition.shift.sdc : shift mode with short uncertainty and input budget
# -----------------------------------------------------------------------------

source constraints/rx_partition.shift.sdc

set_clock_uncertainty -setup 0.1 [get_clocks clk]
set_input_delay -clock clk -max 2.0 [get_ports ctl_start]
