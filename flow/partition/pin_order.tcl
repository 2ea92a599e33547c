# -----------------------------------------------------------------------------
# pin_order.tcl : rx_partition pin order on each edge
# -----------------------------------------------------------------------------

# Buses are listed by name and placed bit 0 first. South and north run west to
# east, west and east run south to north.

# =============================================================================
# South edge, east strip
# =============================================================================

# clk stands alone under the trunk lane at the west end of the strip.
set pin_clock clk

set pins_south {
    bin_valid
    bin_last
    bin_index
    bin_energy
    rst_n
    scan_en
    scan_mode
    ctl_start
    ctl_rbuf
    ctl_wr_en
    ctl_wr_addr0
    ctl_wr_addr1
    ctl_phase
    ctl_ratio
    cfg_step
    cfg_shift
    cfg_chirp_freq
    cfg_chirp_rate
}

# =============================================================================
# North edge, over the east strip
# =============================================================================

set pins_north {
    smp_data
}

# =============================================================================
# West and east edges, band C
# =============================================================================

set pins_west {
    scan_in
}

set pins_east {
    scan_out
}
