# rx_top_eco3: the receiver top level after its third ECO, a change in
# metal alone on the routed top of release 2.2. The limits are those of
# rx_top. The ECO's frozen table and its own goals are in the
# implementation's configuration.

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 11,000 cells of the top's own logic.
cells = 22000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# The 3% static drop is shared equally with the partitions.
[limits]
ir_drop_pct = 1.5

# Signals up to TopMetal1, grid on TopMetal1 and TopMetal2.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Long-life grade: 0.8 ns on data nets. Crossings and asynchronous inputs are
# bounded by one main-clock period.
[timing]
max_slew_ns  = 0.8
max_delay_ns = 8.0

# Main clock at the 125 MHz grade and register ring clock, functional and
# scan shift modes. Releases 1.0 to 1.2 were closed at 120 MHz (8.333 ns).
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# Sample stream from the decimators, main clock.
[[timing.port]]
name     = ["smp_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 3.3]

# Result stream, main clock. The ready input carries the stream's budget.
[[timing.port]]
name      = ["res_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Register ring, ring clock.
[[timing.port]]
name      = ["ring_si", "ring_en", "ring_upd", "ring_so"]
modes     = ["func", "shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Clock pins are driven by the SoC's clock buffers.
[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Every other port: a mid-size driver and a short load at the SoC side.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# End to end: from a symbol's last sample beat to its decision on the result
# stream, eight hypotheses for both hydrophones (FIGURE symbol_cycles).
[[goal]]
figure = "bench_symbol_cycles"
max    = 48000

# Outline at the frozen RTL: four partitions in a row with 40 um channels and
# the spine, at 2:1, give a die of 4,209.12 um by 2,105.46 um (8,862,130 um2).
[[goal]]
figure = "die_area_um2"
max    = 8870000
