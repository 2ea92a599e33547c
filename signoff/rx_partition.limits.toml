# rx_partition: the hardened receiver partition, four copies at the top.
# Specification limits only. Port budgets, modes, crossings and views are in
# the implementation's own configuration.

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 19,000 cells of one partition.
cells = 38000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# The 3% static drop is shared equally with the top level.
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1.
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Long-life grade: 0.8 ns on data nets. The 0.4 ns clock-net limit and the
# 1.06 aging derate are held by the project's own checks.
[timing]
max_slew_ns = 0.8

# Main clock at the 125 MHz grade. Releases 1.0 to 1.2 were closed at
# 120 MHz (8.333 ns).
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# One pass of one hydrophone at one Doppler hypothesis, from the start of its
# load to its last bin energy (FIGURE pass_cycles).
[[goal]]
figure = "bench_pass_cycles"
max    = 3000

# Eight hypotheses for both hydrophones, from the symbol start to the last
# bin energy of the sixteenth pass (FIGURE symbol_cycles).
[[goal]]
figure = "bench_symbol_cycles"
max    = 48000

# Outline at the frozen RTL: 1.5:1 at 52% utilization of cells and macros
# gives a core of 1,012.32 um by 1,519.56 um (1,538,281 um2). The die equals
# the core.
[[goal]]
figure = "die_area_um2"
max    = 1540000
