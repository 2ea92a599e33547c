# -----------------------------------------------------------------------------
# settings.tcl : rx_partition flow settings by stage
# -----------------------------------------------------------------------------

set design         rx_partition
set build          build/partition
set sdc_func       constraints/rx_partition.func.sdc

# =============================================================================
# Floorplan
# =============================================================================

# Outline of release 1.2, which the SoC floorplan holds. It was sized at
# 52% utilization of cells and macros and 1.5:1.
set core_width     1012.32
set core_height    1519.56
set macro_halo     10.0
set macro_gap      7.56

# Share of the free height in each logic band, north to south
set band_share     {A 0.32 B 0.43 C 0.25}

# Vertical clock trunk lane in the east strip, kept free of Metal5 straps
set lane_width     8.0

# Macro stack from north: instance prefix, orientation, band below it
set macro_stack {
    u_sbuf0  R0  A
    u_sbuf1  MX  {}
    u_work0  R0  B
    u_work1  MX  C
}

# =============================================================================
# Scan
# =============================================================================

# Every flop is replaced by its scan twin, and the outline counts the twin.
set scan_twin {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set chain_count    8

# =============================================================================
# Pins and routing layers
# =============================================================================

set signal_layers  Metal1-Metal5
set pin_layer_h    Metal3
set pin_layer_v    Metal4

# =============================================================================
# Power grid
# =============================================================================

# The rails reach TopMetal1 only at the straps, so the strap pitch sets the
# rails' own drop.
set rail_width     0.44
set m5_width       2.2
set m5_pitch       30.24
set tm1_width      3.0
set tm1_pitch      15.0

# =============================================================================
# Placement
# =============================================================================

set place_density  0.60

# Slack that every path to and from the top needs at placement
set boundary_margin 1.0

# =============================================================================
# Spares
# =============================================================================

# Islands follow the placed cells, one for each 900 and a register island for
# each 2,600, and more where a register would lie beyond reach. An island
# stands within 30 um of its site where it overlaps the fewest legalized
# cells, each site taken counting as 5 um of distance, so that legalization
# moves little, and the margin keeps the reach for that and for the grid.
set spare_plan {
    grid_um                   10
    margin_um                 40
    island_um                 200
    register_island_um       400
    cells_per_island          900
    cells_per_register_island 2600
    search_um                 30
    overlap_um                5
}

# =============================================================================
# Shared queries
# =============================================================================

# Macros by instance prefix, so that the flat netlist's inner names can change
proc find_macro {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$prefix*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance under $prefix"
}

# The partition's reset and scan enable, each by its port
proc control_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {rst_n scan_en} {
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "no net on port $port"
        }
        lappend nets $port [$term getNet]
    }
    return $nets
}

# The trunk lane's x range in microns, at the west side of the east strip,
# next to the macro column's halo, so that the Metal5 branches into the bands
# stay short
proc trunk_lane {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set east  0
    foreach {prefix orient band} $::macro_stack {
        set east [expr {max($east, [[[find_macro $prefix] getBBox] xMax])}]
    }
    set west [expr {ceil(($east / double($dbu) + $::macro_halo) / 0.48) * 0.48}]
    return [list $west [expr {$west + $::lane_width}]]
}
