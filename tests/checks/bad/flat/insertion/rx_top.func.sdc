# -----------------------------------------------------------------------------
# rx_top.func.sdc : whole tree behind a 5.5 ns root
# -----------------------------------------------------------------------------

source constraints/rx_top.func.sdc

set_assigned_delay -cell -from clk_root/A -to clk_root/X 5.5
