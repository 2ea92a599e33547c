# ----------------------------------------------------------------------------
# rx_partition.toml : sign-off configuration of the receiver partition
# ----------------------------------------------------------------------------

include = "signoff/rx_partition.limits.toml"
design  = "designs/rx_partition.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rx_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered at the partition edge, and the budgets
# count from the mean clock arrival. smp_data is driven from the top's north
# port, so its 4.0 ns holds the top's 3.3 ns and the wire above the partition.
[[timing.port]]
name      = ["*"]
input_ns  = [0.2, 4.0]
output_ns = [0.0, 4.0]
against   = "mean"
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "no logic in the partition depends on test mode, and the port is part of the fixed interface"

[sim]
models = ["tb/models/sg13g2_slgcp_1.v"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/partition/synth.v"
def   = "build/partition/final.def"
gds   = "build/partition/final.gds"

# ----------------------------------------------------------------------------
# Release goals
# ----------------------------------------------------------------------------

# Release 2.0 runs clk at 125 MHz, so the workload power goal is release
# 1.1's scaled by 125/120.
[[goal]]
figure = "power_mw"
max    = 24.5

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed text views, pin order and clock layer report equal the ones
# that make views writes from the layout under sign-off.
[[rebuilt]]
committed = "views/rx_partition/*.lef"
built     = "build/views/rx_partition/*.lef"

[[rebuilt]]
committed = "views/rx_partition/*.lib"
built     = "build/views/rx_partition/*.lib"

[[rebuilt]]
committed = "views/rx_partition/*.sdc"
built     = "build/views/rx_partition/*.sdc"

[[rebuilt]]
committed = "views/rx_partition/*.txt"
built     = "build/views/rx_partition/*.txt"
