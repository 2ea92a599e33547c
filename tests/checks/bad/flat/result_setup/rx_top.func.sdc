# -----------------------------------------------------------------------------
# rx_top.func.sdc : balanced tree with 3.5 ns of insertion
# -----------------------------------------------------------------------------

source constraints/rx_top.func.sdc

# Every sink moves alike, so the port budget against the mean arrival still
# holds and only the clock pin sees the miss.
set_assigned_delay -cell -from clk_root/A -to clk_root/X 3.5
