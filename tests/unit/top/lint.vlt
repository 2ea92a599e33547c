`verilator_config
// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the top's own modules
// ----------------------------------------------------------------------------

// kit cell model and scan pins stitched by the flow
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx_top.sv" -match "*chain*"
lint_off -rule SYNCASYNCNET -file "*rtl/rx_top.sv"
