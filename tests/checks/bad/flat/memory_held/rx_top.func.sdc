# -----------------------------------------------------------------------------
# rx_top.func.sdc : profile memory clock held low
# -----------------------------------------------------------------------------

source constraints/rx_top.func.sdc

set_case_analysis 0 [get_pins u_mem/A_CLK]
