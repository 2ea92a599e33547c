# ----------------------------------------------------------------------------
# rx_top.toml : sign-off configuration of the receiver top level
# ----------------------------------------------------------------------------

include = "signoff/rx_top.limits.toml"
design  = "designs/rx_top.json"

# The flow builds the top on the planned partition views until the placed
# partition's own are written (-D partition_views=build/top_flow).
[vars]
partition_views = "build/partition/views"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

# The ring domain's chain shares the ring's 18 ns budget.
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# The main clock's chains and the test controls get the partitions' 4.0 ns
# budget.
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en", "scan_mode"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Ring crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_req", "u_ring_cdc.core_ack", "u_ring_cdc.core_in_reset"]
reason = "four-phase request and acknowledge, and the core-in-reset flag, each through rx_sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_write", "u_ring.ring_addr", "u_ring.ring_wdata", "u_ring_cdc.core_rdata"]
reason = "held word and read data stay stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

# In test mode both reset synchronizers are bypassed, so the raw resets reach
# every flop through the bypass mux.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls reset directly"

# ----------------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The layout is made with the flow's copy of the abstract, which opens a
# lane to each pin through the obstruction of the pin's layer.
[[macro]]
name = "rx_partition"
lef  = "build/top_flow/rx_partition_access.lef"
gds  = "build/partition/final.gds"
lib  = { slow = "$partition_views/rx_partition_slow.lib", typical = "$partition_views/rx_partition_typ.lib", fast = "$partition_views/rx_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[sim]
models = ["tb/models/sg13g2_slgcp_1.v"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The die holds four partitions and some 20,000 cells of its own, so the
# kit's extra rules are left out as at a release.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/top_flow/synth.v"
def   = "build/top_flow/final.def"
gds   = "build/top_flow/final.gds"

# ----------------------------------------------------------------------------
# Release goals
# ----------------------------------------------------------------------------

# Release 2.0 runs clk at 125 MHz, so the workload power goal is release
# 1.1's scaled by 125/120.
[[goal]]
figure = "power_mw"
max    = 108.3

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed text views, pin order and clock layer report equal the ones
# that make views writes from the layout under sign-off.
[[rebuilt]]
committed = "views/rx_top/*.lef"
built     = "build/views/rx_top/*.lef"

[[rebuilt]]
committed = "views/rx_top/*.lib"
built     = "build/views/rx_top/*.lib"

[[rebuilt]]
committed = "views/rx_top/*.sdc"
built     = "build/views/rx_top/*.sdc"

[[rebuilt]]
committed = "views/rx_top/*.txt"
built     = "build/views/rx_top/*.txt"
