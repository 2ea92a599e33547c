# ----------------------------------------------------------------------------
# rx_top_eco3.toml : sign-off configuration of the top after ECO 3
# ----------------------------------------------------------------------------

include = "signoff/rx_top_eco3.limits.toml"
design  = "designs/rx_top_eco3.json"

# The partitions are those of release 2.1, which neither ECO changes.
# CI synthesizes the patched top on the committed partition views
# (-D partition_views=views/rx_partition).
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

# The reference netlist is the patched RTL synthesized with the frozen top's
# script and settings. It is never placed.
[files]
synth = "build/eco3/synth.v"
def   = "build/eco3/final.def"
gds   = "build/eco3/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from release 2.2's final top, fill included. Its edits use
# the spare islands' cells where they stand and connect them in the lower
# metals, so every base layer, pin and outline stays as signed off. ECO nets
# are routed below TopMetal1, so that the clock trunk and the upper signal
# wiring stay as they were timed, and TopMetal2 holds the grid alone.
[frozen]
start  = "build/eco2/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 is signed off and ECO 3 is a change in the metal layers below TopVia1 alone, so no cell, fill, port, pin, outline or top metal wire may differ from the start"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# Every cell of the change is a spare that release 2.1 already placed, so no
# cell is added, removed, moved or resized. Fill counts as a physical cell
# and is held by base_layers instead.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The rerouted nets are recorded beside the run, as the size of the change
# in metal.
[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"

# The top's power goal of release 2.0 and 2.1 stands for the ECO top too.
[[goal]]
figure = "power_mw"
max    = 108.3

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The ECO top is still rx_top, so its views keep the top's file names in a
# folder of their own. The committed ones equal those that make eco3 writes
# from the layout under sign-off.
[[rebuilt]]
committed = "views/rx_top_eco3/*.lef"
built     = "build/views/rx_top_eco3/*.lef"

[[rebuilt]]
committed = "views/rx_top_eco3/*.lib"
built     = "build/views/rx_top_eco3/*.lib"

[[rebuilt]]
committed = "views/rx_top_eco3/*.sdc"
built     = "build/views/rx_top_eco3/*.sdc"

[[rebuilt]]
committed = "views/rx_top_eco3/*.txt"
built     = "build/views/rx_top_eco3/*.txt"
