# -----------------------------------------------------------------------------
# settings_late.tcl : rx_partition settings from the clock tree on
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

# Trunk cells, placed this far west of the lane's middle so that their pins
# fall near it, and the tap of each band with the macros above and below it
set trunk_cell         sg13g2_buf_16
set trunk_cell_offset  5.0
set trunk_taps {
    A  u_sbuf0  u_sbuf1
    B  u_work0  u_work1
    C  u_work1  {}
}

set tree_cluster_size  8
set tree_max_skew      0.15
set tree_cells         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Planned clock offset of each sample buffer ahead of its earliest read
# register, and the delay of its own clock buffer in the tree's estimate. The
# reads take 7.2 ns of the 8.0 ns period at the slow corner. The memories
# are the earliest sinks of the whole die, so the offset is held to what
# the reads need.
set memory_clock_cell  sg13g2_buf_2
set memory_clock_delay 0.14
set memory_clock_offset {
    u_sbuf0  0.22
    u_sbuf1  0.22
}

# A band whose tree ends this much before the latest gets a delay buffer
# behind its tap. Routing widens the gap between bands by about 0.1 ns over
# the tree's estimate.
set tap_delay_step     0.05

# =============================================================================
# Repair after the tree
# =============================================================================

# Hold into the macros needs about 0.1 ns beyond the libraries' own checks.
set hold_margin        0.1
set setup_margin       0.0

# Margins of the last repair on extracted wires. Sign-off's extraction reads
# setup about 0.09 ns below the flow's own at 8.0 ns, so setup keeps 0.15 ns.
set eco_hold_margin    0.05
set eco_setup_margin   0.15

# =============================================================================
# Routing
# =============================================================================

# Capacity kept back on each layer at global routing. The east strip's
# north-south buses overflow the vertical layers at any more than these. The
# port words' change detectors crowd the south edge by the pins, where
# Metal3 at 0.3 left a gcell one track over after repair.
set layer_adjustment {
    Metal2  0.2
    Metal3  0.2
    Metal4  0.0
    Metal5  0.1
}

set antenna_diode      sg13g2_antennanp
set antenna_margin     10

# =============================================================================
# Fill
# =============================================================================

# Decap cells break rule M1.b, so rows are filled with plain fill cells.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
