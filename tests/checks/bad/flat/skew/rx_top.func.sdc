# -----------------------------------------------------------------------------
# rx_top.func.sdc : one partition's leaf 1.0 ns late
# -----------------------------------------------------------------------------

source constraints/rx_top.func.sdc

set_assigned_delay -cell -from u_part2/clk_leaf/A -to u_part2/clk_leaf/X 1.0
