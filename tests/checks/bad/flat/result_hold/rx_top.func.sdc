# -----------------------------------------------------------------------------
# rx_top.func.sdc : result bit reaching its pin with the clock
# -----------------------------------------------------------------------------

source constraints/rx_top.func.sdc

set_assigned_delay -cell -from clk_root/A -to clk_root/X 0.0
set_assigned_delay -cell -from result_reg/CLK -to result_reg/Q 0.0
set_assigned_delay -cell -from result_out/A -to result_out/X 0.0
